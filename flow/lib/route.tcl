# POST_GLOBAL_ROUTE_TCL and POST_FINAL_REPORT_TCL of a partition: figures at
# each corner once global routing and its repairs are done, and again on the
# extracted layout. The final report reads the SPEF once for all corners;
# here it is read for each corner by name.
source [file join $::env(PROJECT_ROOT) flow lib clock.tcl]

proc backend::detail_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[backend::detail_routed]} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
  set stage "final, extracted"
  set file $::env(REPORTS_DIR)/backend_final.rpt
} else {
  set stage "global route"
  set file $::env(REPORTS_DIR)/backend_grt.rpt
}
file delete $file
backend::report_corners $stage
backend::report_clock $stage
backend::report_paths $file
backend::report_port_registers $stage
