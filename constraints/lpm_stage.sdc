source /opt/signoff/sdc.tcl

# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
set period [dict get {func 888.9 shift 10000.0} $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical Liberty view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SCAN ENABLE
# The flow sets SCAN_EN_FREE so that its hold repair also sees the shift paths.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # Held low in functional mode and high in shift mode.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without the clock driver, which write_timing_model would add to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!([info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port has a register at the edge on both sides, so the outside takes 55% of the period.
set outside [at_mean_arrival clk]
set budget [expr {0.55 * $period}]

# Ring and return bus: the neighbour's register launches no earlier than
# 36.4 ps after its partition's mean clock arrival at the fast corner
# (routed views), and the top holds the partitions' mean arrivals within
# 16.3 ps of each other. An input may count on 17.8 ps after the mean, and
# an output must not leave before 35.6 ps, in both modes, since the tree is
# the same (Timing constraints, Partition hops).
set hop_in_min 17.8
set hop_out_min -35.6
set_input_delay {*}$outside -max $budget [get_ports {ring_in* ret_in*}]
set_input_delay {*}$outside -min $hop_in_min [get_ports {ring_in* ret_in*}]
set_output_delay {*}$outside -max $budget [get_ports {ring_out* ret_out*}]
set_output_delay {*}$outside -min $hop_out_min [get_ports {ring_out* ret_out*}]

# config bus, reset and ring position
set_input_delay {*}$outside -max $budget [get_ports {cfg_* rst_n stage_id*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n stage_id*}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
