source $::env(SCRIPTS_DIR)/load.tcl

# PARTITION VIEW
# Run through the partition's own flow environment, one corner a session
# (CORNER=WC with VIEW_CORNER=slow, CORNER=BC with VIEW_CORNER=fast), so that
# no view takes another corner's clock-to-output. The partition's results are
# only read; the views go to VIEW_DIR.
set stem $::env(VIEW_SOURCE)
lassign [find_sdc_file $stem.odb] stage sdc
load_design $stem.odb [file tail $sdc]

if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model takes the clock's latency inside the partition; the source
# latency outside it belongs to the top's tree.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "views: $::env(DESIGN_NAME) $::env(VIEW_CORNER) from $stem.odb with [file tail $sdc]"
