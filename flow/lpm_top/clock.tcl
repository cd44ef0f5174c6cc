# PRE_CTS_TCL and POST_CTS_TCL of the top: the first call in a session takes
# the partitions' clock pins off the net, the second builds their spine and
# then reads the SDC again and repairs (flow/lib/clock.tcl).
source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]
source [file join $::env(PROJECT_ROOT) flow lpm_top outline.tcl]
source [file join $::env(PROJECT_ROOT) flow lib clock.tcl]
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# TREE IN TWO PARTS
# The top's registers get the stock tree with the partitions' clock pins off
# the net. A spine of repeated branches then reaches each partition's clock
# pin, balanced against its insertion delay, and the shorter of the two parts
# is delayed at its root, so that the top's registers and the partitions'
# registers arrive together. Port registers far from their clock's mean are
# then hung on other nets of their tree (PORT REGISTERS). Hooks are sourced inside a procedure, so the
# state lives in the namespace.
namespace eval top_clock {
  if {![info exists ::top_clock::prepared]} {
    variable prepared 0
    # {instance master net} of each partition clock pin
    variable partitions {}
    variable branch [dict create]
    variable buffers {}
  }
  variable clock_buffer BUFx12f_ASAP7_75t_L
  variable delay_buffer BUFx4f_ASAP7_75t_L
  variable repeat 60.0
  # Balance at the slow corner, to within this many ps
  variable corner slow
  variable window 10.0
  # Ports and the groups of the top's registers on their paths. Sign-off
  # holds these within 5% of the period of the mean of their clock; they are
  # moved where they are more than port_window from it at the slow corner.
  # The resets' synchronisers are among them, as their ports' registers.
  variable port_groups {result {res*} key {key*} ahb {ahb_*} scan {scan_in* scan_out*} reset {rst_n hresetn}}
  variable port_window 20.0
  variable port_tries 6
}

proc top_clock::step {} {
  variable prepared
  if {!$prepared} {
    before_tree
    set prepared 1
  } else {
    after_tree
  }
}

# LATENCIES
# Mean insertion delay in ps of a partition's clock pin at a corner: the mean
# flop arrival that the view step writes beside a routed partition's view,
# else midway between the Liberty view's least and most clock-tree delay,
# rising edge. On the routed stage the midpoint was 20.7 ps below the mean.
# Each partition's files come from its own views folder (FE_VIEWS,
# STAGE_VIEWS; the top's config makes both TOP_VIEWS unless given).
proc top_clock::latency {master corner} {
  set folder [expr {$master eq "lpm_fe" ? $::env(FE_VIEWS) : $::env(STAGE_VIEWS)}]
  set mean_file [file join $folder ${master}_$corner.clock]
  if {[file exists $mean_file]} {
    set file [open $mean_file]
    set text [read $file]
    close $file
    if {![regexp {mean_flop_arrival_ps\s+([-0-9.]+)} $text -> value]} {
      error "clock: no mean flop arrival in $mean_file"
    }
    return $value
  }
  set view [file join $folder ${master}_$corner.lib]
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

# Clock arrival in ps at a pin at a corner, midway between early and late,
# as sign-off measures it
proc top_clock::pin_time {name corner {clock clk}} {
  # the arrivals are read from the search, which this brings up to date
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "clock: $name has no arrival of $clock at $corner"
  }
  return [backend::ps [dict get $times $clock $corner]]
}

# {pin {corner ps}} of the top's own registers on clk, partitions left out
proc top_clock::registers {} {
  set found [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk]} {
    error "clock: no register of the top on clk"
  }
  dict for {pin corners} [dict get $all clk] {
    dict for {corner time} $corners {
      dict set found [get_full_name $pin] $corner [backend::ps $time]
    }
  }
  return $found
}

# {clock {pin {corner ps}}} of the top's own registers on every clock
proc top_clock::arrivals {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set found $clock [get_full_name $pin] $corner [backend::ps $time]
      }
    }
  }
  return $found
}

# {clock ps}: each clock's mean register arrival at a corner
proc top_clock::clock_means {all corner} {
  set means [dict create]
  dict for {clock pins} $all {
    dict set means $clock [mean [lmap {pin corners} $pins {dict get $corners $corner}]]
  }
  return $means
}

# Clock pins of the top's registers on paths from or to the ports
proc top_clock::port_registers {ports} {
  set cells {}
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  set pins {}
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    foreach pin [get_pins -quiet $cell/CLK] {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc top_clock::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival in ps of the top's registers at a corner
proc top_clock::register_mean {corner} {
  return [mean [lmap {pin corners} [registers] {dict get $corners $corner}]]
}

# Register arrival in ps of each partition at a corner: its pin's arrival
# and its insertion delay
proc top_clock::partition_arrivals {corner} {
  variable partitions
  set arrivals [dict create]
  foreach entry $partitions {
    lassign $entry inst master
    dict set arrivals $inst [expr {[pin_time $inst/clk $corner] + [latency $master $corner]}]
  }
  return $arrivals
}

# Partitions' mean register arrival less the top's, in ps
proc top_clock::difference {} {
  variable corner
  set partition_mean [mean [dict values [partition_arrivals $corner]]]
  set register_mean [register_mean $corner]
  puts [format "clock: %s partitions %.1f ps, top registers %.1f ps" $corner $partition_mean $register_mean]
  return [expr {$partition_mean - $register_mean}]
}

# BEFORE THE TREE
# Clock wires estimated on M5 as in the partitions; the partitions' clock
# pins leave the clock net, so the stock builder balances the top's
# registers and clock gates alone.
proc top_clock::before_tree {} {
  variable partitions
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName] has no net on clk"
    }
    lappend partitions [list [$inst getName] [[$inst getMaster] getName] [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $partitions] partition clock pins off the tree"
}

# AFTER THE TREE
proc top_clock::after_tree {} {
  variable buffers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # The register trees take their far sinks' buffers first, so that the
  # spine is balanced against the registers' final arrivals.
  backend::buffer_far_clock_sinks
  estimate_parasitics -placement
  build_spine
  balance_branches
  align_parts
  attach_port_registers
  report "spine built"
  buffer_logic_outputs
  repeat_port_wires
  # The shared step's far-sink pass has run already, so it leaves the spine
  # alone. The top has no clock pin of a macro of its own, so its macro step
  # finds nothing to attach.
  backend::after_tree
  set block [ord::get_db_block]
  foreach name $buffers {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  report "end of the clock step"
}

# OUTPUT BUFFERS
# An output that logic or a partition drives, such as the AHB read-data mux
# or the front end's credit and ready pins, gets a buffer beside its pin;
# register and tie outputs stay as they are.
# The output ports on signal nets, in the database's order; both output
# steps walk these
proc top_clock::signal_outputs {} {
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend outputs $bterm
    }
  }
  return $outputs
}

# The cell that drives a net, "" when none does. Read when a port's turn
# comes: a buffer put on one port's net drives every port of that net.
proc top_clock::net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

proc top_clock::buffer_logic_outputs {} {
  set count 0
  foreach bterm [signal_outputs] {
    set inst [net_driver [$bterm getNet]]
    set driver [expr {$inst eq "" ? "" : [$inst getMaster]}]
    # A partition's view counts as sequential, so blocks are taken first
    if {$driver eq "" || (![$driver isBlock] &&
        ([$driver isSequential] || [regexp {^(BUF|TIE)} [$driver getName]]))} {
      continue
    }
    backend::buffer_port $bterm BUFx2_ASAP7_75t_L out_buffer
    incr count
  }
  if {$count} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock: $count outputs driven by logic, each behind a buffer"
}

# LONG PORT WIRES
# An output whose buffer lies far from its pin drives the whole wire from
# one cell: the core chain ends at the result registers by the east edge,
# and its scan_out pin lies in the middle of the south edge, so the chain's
# output buffer drove 329 um (1127 ps of slew at the pin, setup -73.4 ps at
# global route, run t11x on t10's placement). Such an output's buffer moves
# beside its pin, and repeaters go on the wire from the buffer's driver, one
# every port_wire_step um, placed on the line between the two.
namespace eval top_clock {
  variable port_wire_step 80.0
  variable port_wire_buffer BUFx4f_ASAP7_75t_L
}

proc top_clock::repeat_port_wires {} {
  variable port_wire_step
  variable port_wire_buffer
  set block [ord::get_db_block]
  set count 0
  foreach bterm [signal_outputs] {
    set net [$bterm getNet]
    set buffer [net_driver $net]
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    lassign [backend::centre [$bterm getBBox]] px py
    lassign [$driver getLocation] dx dy
    set length [backend::to_um [expr {abs($px - $dx) + abs($py - $dy)}]]
    if {$length <= $port_wire_step} {
      continue
    }
    # the output buffer beside its pin, inside the core
    set core [$block getCoreArea]
    set bx [expr {min(max($px, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set by [expr {min(max($py, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    # insert_buffer stops on parasitics that predate odb edits (EST-0104)
    estimate_parasitics -placement
    set segments [expr {int(ceil($length / $port_wire_step))}]
    set load [get_pins [string map {\\ {}} [$buffer getName]]/A]
    set name [string map {[ _ ] _} [$bterm getName]]
    for {set k 1} {$k < $segments} {incr k} {
      set f [expr {double($k) / $segments}]
      set x [backend::to_um [expr {int($bx + ($dx - $bx) * $f)}]]
      set y [backend::to_um [expr {int($by + ($dy - $by) * $f)}]]
      set repeater [insert_buffer -buffer_cell $port_wire_buffer -load_pins $load \
        -location [list $x $y] -buffer_name ${name}_repeater_$k -net_name ${name}_repeater_${k}_net]
      set load [get_pins [get_full_name $repeater]/A]
    }
    puts [format "clock: output %s, %.1f um from %s, buffer moved to its pin and %d repeaters" \
      [$bterm getName] $length [$driver getName] [expr {$segments - 1}]]
    incr count
  }
  if {$count} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock: $count long output wires repeated"
}

# The spine starts at a buffer beside the clock port, and one repeated
# branch runs from there along the middle of the south strip to each
# partition's clock pin, built from the pin back towards the root.
proc top_clock::build_spine {} {
  variable partitions
  variable branch
  variable clock_buffer
  variable repeat
  variable buffers
  set block [ord::get_db_block]
  set root_net [lindex $partitions 0 2]
  set port_x [to_um [[[$block findBTerm clk] getBBox] xMin]]
  lassign [master_size lpm_fe] fe_width
  lassign [master_size lpm_stage] stage_width height
  set spine_y [expr {[dict get [top_plan::outline $fe_width $stage_width $height] y] / 2}]

  set spine [odb::dbNet_create $block clk_partitions]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_partitions_root]
  [$driver findITerm A] connect [$block findNet $root_net]
  [$driver findITerm Y] connect $spine
  $driver setLocation [to_dbu $port_x] [to_dbu [expr {$spine_y - 2.0}]]
  $driver setPlacementStatus PLACED
  lappend buffers clk_partitions_root
  foreach entry $partitions {
    [[$block findInst [lindex $entry 0]] findITerm clk] connect $spine
  }
  # insert_buffer stops on parasitics that predate these odb edits (EST-0104)
  estimate_parasitics -placement

  foreach entry $partitions {
    set inst [lindex $entry 0]
    set pin_box [box_um [[[$block findInst $inst] findITerm clk] getBBox]]
    set pin_x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
    set direction [expr {$pin_x < $port_x ? 1.0 : -1.0}]
    set load $inst/clk
    set stage 0
    for {set x $pin_x} {($x - $port_x) * $direction < 0} {set x [expr {$x + $direction * $repeat}]} {
      set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $load \
        -location [list $x $spine_y] -buffer_name clk_${inst}_$stage]
      set load [get_full_name $buffer]/A
      lappend buffers [get_full_name $buffer]
      incr stage
    }
    dict set branch $inst $load
    puts "clock: $inst branch of $stage repeaters from x $pin_x um"
  }
  legalize
}

proc top_clock::legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Delay buffers at the start of each branch until its partition's registers
# arrive within the window of the latest partition's
proc top_clock::balance_branches {} {
  variable branch
  variable delay_buffer
  variable corner
  variable window
  variable buffers
  set arrivals [partition_arrivals $corner]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set root [[ord::get_db_block] findInst clk_partitions_root]
  dict for {inst arrival} $arrivals {
    set count 0
    while {$latest - $arrival > $window && $count < 20} {
      lassign [$root getLocation] x y
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [dict get $branch $inst] \
        -location [list [to_um $x] [to_um $y]] -buffer_name clk_${inst}_delay_$count]
      dict set branch $inst [get_full_name $buffer]/A
      lappend buffers [get_full_name $buffer]
      incr count
      legalize
      set arrival [dict get [partition_arrivals $corner] $inst]
    }
    puts [format "clock: %-10s %d delay buffers, registers at %.1f ps (%s)" $inst $count $arrival $corner]
  }
}

# Delay at the root of the shorter part, one buffer at a time, until the
# difference changes sign or is within the window
proc top_clock::align_parts {} {
  variable partitions
  variable delay_buffer
  variable window
  variable buffers
  set block [ord::get_db_block]
  set root_net [lindex $partitions 0 2]
  set port_x [to_um [[[$block findBTerm clk] getBBox] xMin]]
  lassign [[$block findInst clk_partitions_root] getLocation] x y
  set roots(register) {}
  foreach iterm [[$block findNet $root_net] getITerms] {
    if {[[$iterm getInst] getName] ne "clk_partitions_root" && [$iterm isInputSignal]} {
      lappend roots(register) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set roots(spine) clk_partitions_root/A
  set count 0
  set difference [difference]
  set side [expr {$difference > 0 ? "register" : "spine"}]
  while {abs($difference) > $window && ($difference > 0) == ($side eq "register") && $count < 40} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -net $root_net -load_pins $roots($side) \
      -location [list $port_x [to_um [expr {$y - [to_dbu 2.0]}]]] -buffer_name clk_${side}_delay_$count]
    set roots($side) [get_full_name $buffer]/A
    lappend buffers [get_full_name $buffer]
    incr count
    legalize
    set difference [difference]
  }
  puts [format "clock: %d delay buffers before the %s tree, %.1f ps left" $count $side $difference]
}

# PORT REGISTERS
# Port registers more than port_window from their clock's mean at the slow
# corner go behind a buffer of their own, one for those that share a clock
# net. Its input goes on the tree net, below the same clock gate and off the
# spine, that brings them nearest the mean, much as the shared step does for
# macros (flow/lib/clock.tcl). In run t5 the four res*_vld registers came 56
# to 64 ps late at SS, behind the far-sink buffers of a late net, and some
# command queue entries written from the AHB up to 30 ps.
proc top_clock::attach_port_registers {} {
  variable port_groups
  variable port_window
  variable port_tries
  variable clock_buffer
  variable delay_buffer
  variable corner
  variable buffers
  set block [ord::get_db_block]
  set all [arrivals]
  set means [clock_means $all $corner]
  set spine {}
  foreach name $buffers {
    if {![string match clk_register_delay_* $name]} {
      lappend spine [[[$block findInst $name] findITerm Y] getNet]
    }
  }

  # port registers of each clock, and those off the window by clock net
  set port_pins [dict create]
  set moved [dict create]
  set seen {}
  foreach {group ports} $port_groups {
    foreach pin [port_registers $ports] {
      dict for {clock pins} $all {
        if {$pin ni $seen && [dict exists $pins $pin $corner]} {
          dict lappend port_pins $clock $pin
        }
        if {$pin ni $seen && [dict exists $pins $pin $corner]
            && abs([dict get $pins $pin $corner] - [dict get $means $clock]) > $port_window} {
          lappend seen $pin
          set iterm [sta::sta_to_db_pin [get_pins $pin]]
          dict lappend moved [[$iterm getNet] getName] [list $iterm $clock $pin]
        }
      }
    }
  }
  if {![dict size $moved]} {
    puts "clock: port registers within $port_window ps of the mean, none moved"
    return
  }

  set master [[ord::get_db] findMaster $clock_buffer]
  set count 0
  set entries {}
  dict for {net_name members} $moved {
    # the tree below the nearest clock gate or port, spine left out
    set root [$block findNet $net_name]
    while {1} {
      set driver ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set root [[$driver findITerm A] getNet]
    }
    set candidates {}
    foreach net [concat [list $root] [backend::register_tree_nets $root]] {
      if {$net in $spine} {
        continue
      }
      set load ""
      set point ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set point [backend::centre [[$iterm getInst] getBBox]]
        } elseif {$load eq "" && [$iterm isInputSignal]} {
          set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      if {$point eq "" && [$block findBTerm [$net getName]] ne "NULL"} {
        set point [backend::centre [[$block findBTerm [$net getName]] getBBox]]
      }
      if {$load ne "" && $point ne ""} {
        lappend candidates [list $net [pin_time $load $corner [lindex $members 0 1]] $point]
      }
    }

    while {[$block findInst clk_port_$count] ne "NULL"} {
      incr count
    }
    set name clk_port_$count
    set buffer [odb::dbInst_create $block $master $name]
    set clock_net [odb::dbNet_create $block ${name}_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    # on the registers' own net until its turn comes, so that every
    # register keeps its clock while the others are tried
    [$buffer findITerm A] connect [$block findNet $net_name]
    set sx 0
    set sy 0
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [backend::centre [[$iterm getInst] getBBox]] x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $clock_net
    }
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $name
    set clock [lindex $members 0 1]
    set pin [[[lindex $members 0 0] getInst] getName]/[[[lindex $members 0 0] getMTerm] getName]
    lappend entries [list $buffer $clock $pin $candidates [lmap member $members {lindex $member 2}]]
  }
  legalize

  # The candidates are ranked by their arrival with 25 ps for the buffer and
  # a penalty of half a picosecond a micron of wire. Neither the wire to the
  # buffer nor the load it adds to the net is in that estimate, so the best
  # few are tried in turn and the one that leaves the clock's port registers
  # nearest the mean is kept (the gate's own net, tried first for a queue
  # entry, made its other registers 60 ps late). Where the moved registers
  # are still early, delay buffers go before the buffer.
  for {set k 0} {$k < [llength $entries]} {incr k} {
    lassign [lindex $entries $k] buffer clock pin candidates
    # registers whose turn is still to come are left out of the measure
    set later {}
    foreach entry [lrange $entries [expr {$k + 1}] end] {
      lappend later {*}[lindex $entry 4]
    }
    set measured {}
    foreach name [dict get $port_pins $clock] {
      if {$name ni $later} {
        lappend measured $name
      }
    }
    set target [dict get $means $clock]
    lassign [backend::centre [$buffer getBBox]] px py
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net arrival point
      set distance [backend::to_um [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]]
      lappend ranked [list $net [expr {abs($arrival + 25.0 - $target) + 0.5 * $distance}]]
    }
    set best ""
    foreach choice [lrange [lsort -real -index 1 $ranked] 0 [expr {$port_tries - 1}]] {
      connect_input $buffer [lindex $choice 0]
      estimate_parasitics -placement
      set worst [port_worst $clock $measured]
      puts [format "clock:   try %s: port registers of %s at most %.1f ps from the mean" \
        [[lindex $choice 0] getName] $clock $worst]
      if {$best eq "" || $worst < [lindex $best 1]} {
        set best [list [lindex $choice 0] $worst]
      }
    }
    connect_input $buffer [lindex $best 0]
    estimate_parasitics -placement
    set target [dict get [clock_means [arrivals] $corner] $clock]
    set offset [expr {[pin_time $pin $corner $clock] - $target}]
    set count 0
    set load [$buffer getName]/A
    while {$offset < -$port_window && $count < 4} {
      lassign [$buffer getLocation] x y
      set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $load] \
        -location [list [backend::to_um $x] [backend::to_um $y]] -buffer_name [$buffer getName]_delay_$count]
      set load [get_full_name $delay]/A
      lappend buffers [get_full_name $delay]
      incr count
      legalize
      set offset [expr {[pin_time $pin $corner $clock] - $target}]
    }
    puts [format "clock: %s on %s through %s and %d delay buffers, %+.1f ps from the mean of %s (%s)" $pin \
      [[lindex $best 0] getName] [$buffer getName] $count $offset $clock $corner]
  }
}

# Most distance in ps of a clock's port registers from its mean, slow corner;
# a register that the clock no longer reaches counts as 1e6
proc top_clock::port_worst {clock pins} {
  variable corner
  set all [arrivals]
  set mean [dict get [clock_means $all $corner] $clock]
  set worst 0.0
  foreach pin $pins {
    if {![dict exists $all $clock $pin $corner]} {
      puts "clock: $pin without an arrival of $clock on this try"
      return 1e6
    }
    set worst [expr {max($worst, abs([dict get $all $clock $pin $corner] - $mean))}]
  }
  return $worst
}

proc top_clock::connect_input {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
}

# REPORT
# At each corner: the top's registers on clk (mean, least, most); each
# partition's clock pin and its registers against that mean; the top's port
# registers against the mean of their clock
proc top_clock::report {label} {
  variable partitions
  variable port_groups
  puts "clock: $label"
  set registers [registers]
  set all [arrivals]
  foreach corner [sta::scenes] {
    set means [clock_means $all $corner]
    set values [lmap {pin corners} $registers {dict get $corners $corner}]
    set mean [mean $values]
    puts [format "clock:   %-5s top registers on clk %d: mean %.1f, least %.1f, most %.1f" \
      $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    foreach entry $partitions {
      lassign $entry inst master
      set pin [pin_time $inst/clk $corner]
      set latency [latency $master $corner]
      puts [format "clock:   %-5s %-9s pin %6.1f + insertion %6.1f = registers %6.1f, %+6.1f from the mean" \
        $corner $inst $pin $latency [expr {$pin + $latency}] [expr {$pin + $latency - $mean}]]
    }
    foreach {group ports} $port_groups {
      set found [dict create]
      foreach pin [port_registers $ports] {
        dict for {clock pins} $all {
          if {[dict exists $pins $pin $corner]} {
            dict lappend found $clock [expr {[dict get $pins $pin $corner] - [dict get $means $clock]}]
          }
        }
      }
      if {![dict size $found]} {
        puts [format "clock:   %-5s %-6s port registers: none" $corner $group]
      }
      dict for {clock offsets} $found {
        puts [format "clock:   %-5s %-6s port registers %3d on %-4s mean %+5.1f, least %+5.1f, most %+5.1f from the mean %.1f" \
          $corner $group [llength $offsets] $clock [mean $offsets] [tcl::mathfunc::min {*}$offsets] \
          [tcl::mathfunc::max {*}$offsets] [dict get $means $clock]]
      }
    }
  }
}

top_clock::step
