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

# MEAN REGISTER ARRIVAL
# The model gives only the least and most clock-tree delay. The top balances
# a partition's clock pin against the mean arrival at its flops, so the mean
# is written beside the view, in ps.
if {$stage >= 4} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "views: no flop clock pin in $::env(DESIGN_NAME)"
  }
  set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).clock w]
  puts $file [format "mean_flop_arrival_ps %.1f flops %d" [expr {$total / $count}] $count]
  close $file
  puts [format "views: %s %s mean flop clock arrival %.1f ps over %d flops" \
    $::env(DESIGN_NAME) $::env(VIEW_CORNER) [expr {$total / $count}] $count]
}
