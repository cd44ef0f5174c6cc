# POST_FLOORPLAN_TCL of the top: scan flops and clock gates open in shift,
# as in the partitions. The swap makes each flop anew, which takes it out of
# the SDC's exceptions that name cells (the crossings), and write_sdc would
# then write a -from with nothing after it; so the constraints are read
# again from the flow's copy.
source [file join $::env(PROJECT_ROOT) flow lib scan_swap_hook.tcl]
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
puts "scan: $::env(RESULTS_DIR)/1_synth.sdc read again after the swap"
