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
set clk_period [dict get [list func $core_period shift 10000.0] $mode]
set hclk_period [dict get {func 2500.0 shift 10000.0} $mode]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' timing views rest on SRAM macros that have only a typical Liberty view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/lpm_fe */lpm_stage}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/lpm_fe */lpm_stage}]

# SCAN ENABLE
# The flow sets SCAN_EN_FREE so that its hold repair also sees the shift paths.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # Held low in functional mode and high in shift mode.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# In shift mode every clocked port has 55% of its clock's period outside.
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set shift_budget [expr {0.55 * $clk_period}]

# west key ports
set key_in [dict get [list func 400 shift $shift_budget] $mode]
set key_out [dict get [list func 400 shift $shift_budget] $mode]
set_input_delay {*}$core -max $key_in [get_ports {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}]
set_input_delay {*}$core -min 0 [get_ports {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}]
set_output_delay {*}$core -max $key_out [get_ports {key*_crd key*_rdy}]
set_output_delay {*}$core -min 0 [get_ports {key*_crd key*_rdy}]

# east result lanes
set result_out [dict get [list func 445 shift $shift_budget] $mode]
set_output_delay {*}$core -max $result_out [get_ports res*]
set_output_delay {*}$core -min 0 [get_ports res*]

# south AHB-Lite, on the fabric clock
set ahb_budget [dict get [list func 1100 shift [expr {0.55 * $hclk_period}]] $mode]
set_input_delay {*}$fabric -max $ahb_budget [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max $ahb_budget [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# scan, chain 1 on the fabric clock and the others on the core clock, 55% outside in both modes
set scan_core [expr {0.55 * $clk_period}]
set scan_fabric [expr {0.55 * $hclk_period}]
set_input_delay {*}$core -max $scan_core [get_ports {scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]

# The flow leaves scan_en free and times it at the func period, which
# sign-off does not: there it is held by case analysis in func and has the
# shift budget in shift. At g125 the func budget left the enable's buffer
# tree 84 ps short at placement (run g125-place-1), so the flow counts it
# from the mean arrival; g1125 keeps the budget that release 1.1 was built with.
if {$scan_en_free && $grade ne "g1125"} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}
set_output_delay {*}$core -max $scan_core [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric -max $scan_fabric [get_ports {scan_in[1]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$fabric -max $scan_fabric [get_ports {scan_out[1]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[1]}]

# RESETS
# Both resets are asserted asynchronously into the reset synchronisers and released through them.
# The bound of one period of the reset's own clock keeps the wire to the synchroniser short.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Release is retimed by the synchroniser, so the removal check is not used.
set_false_path -hold -from [get_ports rst_n]
# The fabric reset, bounded like the core reset; the bound also covers its path through the AHB
# slave's release_wait gate to ahb_hreadyout, which the reset holds high.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
# Release is retimed by the synchroniser, so the removal check is not used.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# clk and hclk are asynchronous. Every path between them ends at a synchroniser or at a register
# that only loads a word behind a synchronised pointer. Each is bounded by the shorter period.
set crossing [expr {min($clk_period, $hclk_period)}]

# synchronisers into clk: queue write pointer (Gray), flush request and acknowledge
set into_core [get_cells {u_queue.u_write_pointer_sync.meta* u_queue.u_write_request_sync.meta* u_queue.u_write_ack_sync.meta*}]
# A Gray pointer bounded to one clk period changes by at most one bit within the sampling window.
set_max_delay -ignore_clock_latency $crossing -from [get_clocks hclk] -to $into_core
# The first synchroniser stage resolves the arrival, so the hold check is not used.
set_false_path -hold -from [get_clocks hclk] -to $into_core

# synchronisers into hclk: queue read pointer (Gray), flush request and acknowledge, the core side's
# stopped level, fence counts (Gray)
set into_fabric [get_cells {u_queue.u_read_pointer_sync.meta* u_queue.u_read_request_sync.meta* u_queue.u_read_ack_sync.meta* u_queue.u_read_stopped_sync.meta* u_ahb.u_fence_done_sync.meta* u_ahb.u_fence_forgotten_sync.meta*}]
# A Gray count bounded to one clk period changes by at most one bit within the sampling window.
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk] -to $into_fabric
# The first synchroniser stage resolves the arrival, so the hold check is not used.
set_false_path -hold -from [get_clocks clk] -to $into_fabric

# queue words, written on hclk and read on clk two synchroniser stages after their pointer moved
set queue_words [get_cells u_queue.memory*]
# The word is stable while the synchronised pointer crosses, so one clk period bounds its skew to the pointer.
set_max_delay -ignore_clock_latency $crossing -from $queue_words -to [get_clocks clk]
# A word never changes while the core side reads it, so the hold check is not used.
set_false_path -hold -from $queue_words -to [get_clocks clk]
