source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]
source [file join $::env(PROJECT_ROOT) flow lpm_top outline.tcl]

# TREE IN TWO PARTS
# The top's registers get the stock tree with the partitions' clock pins off
# the net (clock_tree_pre, before clock_tree_synthesis). A spine of repeated
# branches then reaches each partition's clock pin, balanced against its
# insertion delay, and the shorter of the two parts is delayed at its root
# (clock_tree_post), so that the key, credit and result registers all arrive
# at the mean. The floorplan note gives the numbers.
set clock_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L

# Mean insertion delay in ps of a partition's clock pin from its Liberty
# view, rising edge
proc partition_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text pin]} {
    error "clock: no clk pin in $view"
  }
  set found {}
  foreach kind {min max} {
    set at [string first ${kind}_clock_tree_path $text [lindex $pin 0]]
    if {$at < 0 || ![regexp -start $at {cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} \
      $text -> value]} {
      error "clock: no ${kind}_clock_tree_path on clk in $view"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
}

# Clock pins of the partitions, as {instance master} pairs
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $pins
}

# Mean, least and most clock arrival in ps at the clock pins of the top's
# own registers, partitions left out
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {lpm_fe lpm_stage}} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Partitions' mean register arrival less the top's, in ps, at SS
proc arrival_difference {} {
  set arrivals [dict values [partition_arrivals]]
  set partition_mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  lassign [register_arrivals clk] register_mean low high
  puts [format "clock: partitions %.1f ps (%.1f to %.1f), top registers %.1f ps (%.1f to %.1f)" \
    $partition_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $register_mean $low $high]
  return [expr {$partition_mean - $register_mean}]
}

# BEFORE THE TREE
# The partitions' clock pins leave the core clock net, so the stock builder
# balances the top's registers and clock gates alone.
proc clock_tree_pre {} {
  set block [ord::get_db_block]
  set ::clock_partitions {}
  foreach pair [partition_clock_pins] {
    lassign $pair inst master
    set iterm [[$block findInst $inst] findITerm clk]
    lappend ::clock_partitions [list $inst $master [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock: [llength $::clock_partitions] partition clock pins off the tree"
}

# AFTER THE TREE
# The spine starts at a buffer beside the clock port, and one repeated
# branch runs from there along the middle of the south strip to each
# partition's clock pin. Delay buffers at the start of the faster branches
# align the partitions' registers; then the shorter of the spine and the
# register tree gets delay buffers at its root.
proc clock_tree_post {} {
  global clock_buffer delay_buffer
  set block [ord::get_db_block]
  set root_net [lindex [lindex $::clock_partitions 0] 2]
  set port_x [to_um [[[$block findBTerm clk] getBBox] xMin]]
  lassign [master_size lpm_fe] fe_width
  lassign [master_size lpm_stage] stage_width height
  set spine_y [expr {[dict get [top_plan::outline $fe_width $stage_width $height] y] / 2}]
  set repeat 60.0

  # spine
  set spine [odb::dbNet_create $block clk_partitions]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_partitions_root]
  [$driver findITerm A] connect [$block findNet $root_net]
  [$driver findITerm Y] connect $spine
  $driver setLocation [to_dbu $port_x] [to_dbu [expr {$spine_y - 2.0}]]
  $driver setPlacementStatus PLACED
  foreach entry $::clock_partitions {
    [[$block findInst [lindex $entry 0]] findITerm clk] connect $spine
  }

  # branches, built from each pin back towards the root
  foreach entry $::clock_partitions {
    lassign $entry inst master
    set pin_box [box_um [[[$block findInst $inst] findITerm clk] getBBox]]
    set pin_x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
    set direction [expr {$pin_x < $port_x ? 1.0 : -1.0}]
    set load $inst/clk
    set stage 0
    for {set x $pin_x} {($x - $port_x) * $direction < 0} {set x [expr {$x + $direction * $repeat}]} {
      set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $load \
        -location [list $x $spine_y] -buffer_name clk_${inst}_$stage]
      set load [get_full_name $buffer]/A
      incr stage
    }
    set ::clock_branch($inst) $load
  }
  legalize_clock_buffers
  balance_branches

  # delay at the root of the shorter part, one buffer at a time, until the
  # difference changes sign
  set roots(register) {}
  foreach iterm [[$block findNet $root_net] getITerms] {
    if {[[$iterm getInst] getName] ne "clk_partitions_root" && [$iterm isInputSignal]} {
      lappend roots(register) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set roots(spine) clk_partitions_root/A
  set count 0
  set difference [arrival_difference]
  set side [expr {$difference > 0 ? "register" : "spine"}]
  while {abs($difference) > 10.0 && ($difference > 0) == ($side eq "register") && $count < 40} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -net $root_net -load_pins $roots($side) \
      -location [list $port_x [expr {$spine_y - 4.0}]] -buffer_name clk_delay_$count]
    set roots($side) [get_full_name $buffer]/A
    incr count
    legalize_clock_buffers
    set difference [arrival_difference]
  }
  puts [format "clock: %d delay buffers before the %s tree, %.1f ps left" $count $side $difference]
}

proc legalize_clock_buffers {} {
  detailed_placement
  estimate_parasitics -placement
}

# Register arrival in ps of each partition at SS
proc partition_arrivals {} {
  set arrivals {}
  foreach entry $::clock_partitions {
    lassign $entry inst master
    set latency [partition_latency [file join $::env(TOP_VIEWS) ${master}_slow.lib]]
    dict set arrivals $inst [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $latency}]
  }
  return $arrivals
}

# Delay buffers at the start of each branch until its partition's registers
# arrive within 10 ps of the latest partition's
proc balance_branches {} {
  global delay_buffer
  set arrivals [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {inst arrival} $arrivals {
    set count 0
    while {$latest - $arrival > 10.0 && $count < 20} {
      set location [[[ord::get_db_block] findInst clk_partitions_root] getLocation]
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $::clock_branch($inst) \
        -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
        -buffer_name clk_${inst}_delay_$count]
      set ::clock_branch($inst) [get_full_name $buffer]/A
      incr count
      legalize_clock_buffers
      set arrival [dict get [partition_arrivals] $inst]
    }
    puts [format "clock: %-10s %d delay buffers, registers at %.1f ps" $inst $count $arrival]
  }
}
