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

# The reissue FIFO macros have only a typical Liberty view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
# Ports toward the stages and the top have a register at the edge on both sides, so the outside takes 55% of the period.
set outside [at_mean_arrival clk]
set budget [expr {0.55 * $period}]

# key ports, with the coprocessor's west budgets in functional mode
set key_budget [dict get [list func 400 shift $budget] $mode]
set_input_delay {*}$outside -max $key_budget [get_ports {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}]
set_input_delay {*}$outside -min 0 [get_ports {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}]
set_output_delay {*}$outside -max $key_budget [get_ports {key*_crd key*_rdy}]
set_output_delay {*}$outside -min 0 [get_ports {key*_crd key*_rdy}]

# Lane output and return bus, toward stage 0: the same hop budgets as the
# stage's ring and return ports (Timing constraints, Partition hops).
set hop_in_min [expr {round(0.2 * $core_period) / 10.0}]
set hop_out_min -35.6
set_input_delay {*}$outside -max $budget [get_ports ret_in*]
set_input_delay {*}$outside -min $hop_in_min [get_ports ret_in*]
set_output_delay {*}$outside -max $budget [get_ports lane_out*]
set_output_delay {*}$outside -min $hop_out_min [get_ports lane_out*]

# config bus, reset and fence count
set_input_delay {*}$outside -max $budget [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]
set_output_delay {*}$outside -max $budget [get_ports fence_done*]
set_output_delay {*}$outside -min 0 [get_ports fence_done*]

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
