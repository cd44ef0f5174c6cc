source /opt/signoff/sdc.tcl

# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# SPEED GRADE
# The core clock's period in func: g1125 is the specification's 1.125 GHz,
# g125 the 1.25 GHz grade. The flow and a grade's sign-off name it.
set grade g1125
if {[info exists ::env(SPEED_GRADE)]} {
    set grade $::env(SPEED_GRADE)
}
if {[info exists ::SPEED_GRADE]} {
    set grade $::SPEED_GRADE
}
set core_period [dict get {g1125 888.9 g125 800.0} $grade]
set period [dict get [list func $core_period shift 10000.0] $mode]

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
# 16.3 ps of each other. An input may count on 2% of the core period after
# the mean (17.8 ps at g1125, 16.0 ps at g125, to 0.1 ps), and an output must
# not leave before 35.6 ps, in both modes, since the tree is the same
# (Timing constraints, Partition hops).
set hop_in_min [expr {round(0.2 * $core_period) / 10.0}]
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

# The flow leaves scan_en free and times it at the func period, which
# sign-off does not: there it is held by case analysis in func and has the
# shift budget in shift. At g125 the func budget left the enable's buffer
# tree 84 ps short at placement (run g125-place-1), so the flow counts it
# from the mean arrival; g1125 keeps the budget that release 1.1 was built with.
if {$scan_en_free && $grade ne "g1125"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
