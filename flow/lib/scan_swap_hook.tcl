# POST_FLOORPLAN_TCL: scan flops and clock gates open in shift, before the
# taps, the grid and placement.
source [file join [file dirname [info script]] scan.tcl]

scan::swap_flops scan_en
scan::enable_clock_gates scan_en
