# HAND-OFF TIMING VIEW
# One Liberty timing model (and for a partition its abstract LEF) of one
# level at one corner, for 'make handoff' (flow/handoff.mk). Run in the
# level's flow environment (vars.sh) with CORNERS empty and LIB_FILES the
# one corner's libraries, so that the session holds a single corner: with
# several corners loaded, the fast view would take the slow clock-to-output.
# The approach is the partition views' (flow/lpm_top/views.tcl): the routed
# database with its SPEF, clocks propagated, the view SDC (tree built,
# VIEW_SDC=1) and no source latency.
#
#   RESULTS_DIR       folder with 6_final.odb (a link) and HANDOFF_SDC
#   HANDOFF_SDC       the view SDC's name in RESULTS_DIR
#   HANDOFF_SPEF      parasitics of this corner
#   HANDOFF_LIB       Liberty file to write
#   HANDOFF_LIBRARY   library name in it
#   HANDOFF_LEF       abstract LEF to write (optional)
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {RESULTS_DIR HANDOFF_SDC HANDOFF_SPEF HANDOFF_LIB HANDOFF_LIBRARY DESIGN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_view: $name is not set"
  }
}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  error "handoff_view: CORNERS is '$::env(CORNERS)'; a view session loads one corner"
}
foreach file [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/$::env(HANDOFF_SDC) \
    $::env(HANDOFF_SPEF)] {
  if {![file readable $file]} {
    error "handoff_view: no file $file"
  }
}

load_design 6_final.odb $::env(HANDOFF_SDC)
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
  error "handoff_view: [llength $scenes] corners loaded, one expected"
}
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
# The model takes the clock's latency inside the block; the source latency
# outside it belongs to the tree above.
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(HANDOFF_LIB)]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) \
  $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
  error "handoff_view: write_timing_model wrote no $::env(HANDOFF_LIB)"
}
puts "handoff_view: $::env(DESIGN_NAME) $::env(HANDOFF_LIBRARY) written to $::env(HANDOFF_LIB)"

if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  if {![file exists $::env(HANDOFF_LEF)] || [file size $::env(HANDOFF_LEF)] == 0} {
    error "handoff_view: write_abstract_lef wrote no $::env(HANDOFF_LEF)"
  }
  puts "handoff_view: $::env(DESIGN_NAME) abstract written to $::env(HANDOFF_LEF)"
}
