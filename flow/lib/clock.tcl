# Clock tree and timing repair of a partition, sourced by its clock.tcl.
#
#   backend::clock_step    PRE_CTS_TCL and POST_CTS_TCL: the first call in a
#                          session prepares the tree, the second repairs
#   backend::report_corners LABEL   setup and hold at each corner
#   backend::report_clock LABEL     insertion delay and skew at each corner
#   backend::report_paths FILE      worst paths at each corner into a file
#
# Hooks are sourced inside a procedure, so shared state lives in the
# namespace and the SDC's globals are named with '::'.

namespace eval backend {
  # {instance pin net} of each macro clock pin taken off its net
  if {![info exists ::backend::tree_prepared]} {
    variable macro_clock_pins {}
    variable tree_prepared 0
  }
}

# UNITS
proc backend::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc backend::to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc backend::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# HOOK
proc backend::clock_step {} {
  variable tree_prepared
  if {!$tree_prepared} {
    before_tree
    set tree_prepared 1
  } else {
    after_tree
  }
}

# BEFORE THE TREE
# Clock wires are estimated on the layer that carries the tree; the stock
# figure (51 ohm/um) is that of M2. Macro clock pins leave the clock nets, so
# that the builder makes no separate macro tree.
proc backend::before_tree {} {
  set layer $::env(CLOCK_WIRE_LAYER)
  set_wire_rc -clock -layer $layer
  puts "backend: clock wires estimated on $layer"
  detach_macro_clock_pins
}

# Nets driven by the clocks' source ports
proc backend::clock_root_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

proc backend::detach_macro_clock_pins {} {
  variable macro_clock_pins
  set macro_clock_pins {}
  foreach net [clock_root_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "backend: [llength $macro_clock_pins] macro clock pins off the clock nets"
}

# AFTER THE TREE
proc backend::after_tree {} {
  read_constraints
  buffer_far_clock_sinks
  trim_delay_chains
  balance_gate_branches
  attach_macro_clock_pins
  if {[info exists ::env(PORT_REGISTER_TARGET)] && $::env(PORT_REGISTER_TARGET) ne ""} {
    raise_late_port_registers $::env(PORT_REGISTER_TARGET)
  }
  report_port_registers "clock tree"
  buffer_bare_ports
  report_corners "clock tree, before repair"
  if {[info exists ::env(BACKEND_REPAIR)] && !$::env(BACKEND_REPAIR)} {
    puts "backend: BACKEND_REPAIR=0, no timing repair"
    report_clock "clock tree, no repair"
    return
  }

  # The LVT delay cells (HB*xp67) are in DONT_USE_CELLS with every *xp*
  # cell; hold repair may use them. The RVT ones gave 120 to 150 ps at SS
  # for the 40 ps wanted at FF and broke setup on the stage's ring inputs.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing_helper -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
  # Hold repair can leave setup misses behind; one more setup pass, which
  # keeps the hold buffers, then hold again
  if {[sta::worst_slack_cmd max] < 0} {
    report_corners "clock tree, after the first repair"
    repair_timing -setup -skip_buffer_removal -setup_margin 0 -repair_tns 100 \
      -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement

  report_corners "clock tree, after repair"
  report_clock "clock tree, after repair"
}

# The tree builder hangs some registers on upper-level nets, up to 60 um
# from the net's buffer, and their clock slew came out at up to 80 ps at TT
# after the tree and higher once routed (the limit is 60). Where a net
# reaches a register further than clock_reach from its driver, or also
# drives tree buffers (the tree's dummy loads drive nothing), its registers
# go behind buffers at the centres of squares of that size, so that the
# long wire drives only buffers.
# Tree buffers stay where they are, since the trunk's branches are balanced.
namespace eval backend {
  variable clock_reach 15.0
  variable clock_reach_done 0
}

# Once a session: a second pass would find the spine of a top, whose long
# branches are balanced by hand
proc backend::buffer_far_clock_sinks {} {
  variable clock_reach
  variable clock_reach_done
  if {$clock_reach_done} {
    return
  }
  set clock_reach_done 1
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set reach [expr {round($clock_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set count 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set trunk 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set trunk 1
          }
        }
      }
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend registers [list $iterm $x $y]
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
          set trunk 1
        }
      }
    }
    set bins [dict create]
    if {$trunk} {
      foreach register $registers {
        lassign $register iterm x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $register
      }
    }
    dict for {key members} $bins {
      set sx 0
      set sy 0
      foreach member $members {
        incr sx [lindex $member 1]
        incr sy [lindex $member 2]
      }
      while {[$block findInst clock_reach_$count] ne "NULL"} {
        incr count
      }
      set name clock_reach_$count
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
        incr moved
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
  }
  if {$count} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "backend: $moved registers off long clock nets, behind $count buffers"
}

# The tree builder balances the ungated registers against the clock gates'
# branches with chains of delay buffers, coarsely: in stage run r2 the
# ungated registers, the ring and return outputs' valid bits among them,
# came 46 to 68 ps after the flops' mean at SS, against sign-off's 44 ps
# for port registers. Each chain whose registers arrive on average more
# than half a buffer after the mean loses as many of its first buffers as
# that lateness holds.
proc backend::trim_delay_chains {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  lassign [flop_arrivals] means pins clocks
  # chain heads: delay buffers whose input net is not driven by another
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      lappend heads $inst
    }
  }
  set removed 0
  foreach head $heads {
    # the chain while each buffer drives exactly the next one
    set chain [list $head]
    while {1} {
      set loads {}
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
        lappend chain [lindex $loads 0]
      } else {
        break
      }
    }
    # registers below the chain and their mean lateness at SS, against the
    # mean of their clock
    set times {}
    set mean ""
    foreach net [concat [list [[[lindex $chain end] findITerm Y] getNet]] \
        [register_tree_nets [[[lindex $chain end] findITerm Y] getNet]]] {
      foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {[dict exists $pins $name]} {
          lappend times [dict get $pins $name slow]
          set mean [dict get [flop_means $means $clocks $name] slow]
        }
      }
    }
    if {[llength $chain] < 2 || ![llength $times]} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set first [pin_arrival [[lindex $chain 0] getName]/A]
    set last [pin_arrival [[lindex $chain end] getName]/A]
    set step [expr {($last - $first) / ([llength $chain] - 1)}]
    set count [expr {min([llength $chain] - 1, int(floor($late / $step + 0.5)))}]
    puts [format "backend: delay chain from %s, %d buffers of %.1f ps, %d registers %.1f ps after the mean" \
      [[lindex $chain 0] getName] [llength $chain] $step [llength $times] $late]
    if {$count <= 0} {
      continue
    }
    # the chain's input net feeds the first kept buffer directly
    set input [[[lindex $chain 0] findITerm A] getNet]
    set kept [[lindex $chain $count] findITerm A]
    $kept disconnect
    $kept connect $input
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  puts "backend: $removed delay buffers taken out of the tree's chains"
}

# One buffer's delay on the tree in ps, from the first tree buffer met; 0
# without one
proc backend::tree_step {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      return [expr {[pin_arrival [$inst getName]/Y] - [pin_arrival [$inst getName]/A]}]
    }
  }
  return 0.0
}

# A clock gate's registers sit one or two buffer levels below it, and the
# tree builder balances its branch against the free registers coarsely: in
# stage run r2, 132 ring-out registers behind their gates came 30 to 40 ps
# after the flops' mean at SS and 47 config data registers 30 to 51 ps
# before it (sign-off allows 44 ps at port registers). A gate whose port
# registers lie further than gate_branch_target from the mean is moved:
# one level up the tree when its port registers are late by more than half
# a buffer on average, or behind as many new buffers as their earliness
# holds.
namespace eval backend {
  variable gate_branch_target 30.0
}

proc backend::balance_gate_branches {} {
  variable gate_branch_target
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  estimate_parasitics -placement
  lassign [flop_arrivals] means pins clocks
  set ports [dict create]
  foreach inst [port_register_insts] {
    dict set ports [string map {\\ {}} [$inst getName]] 1
  }
  set step [tree_step]
  if {$step <= 0.0} {
    puts "backend: no tree buffer to measure, clock gates left as they are"
    return
  }
  set raised 0
  set delayed 0
  set added 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set clock [$gate findITerm CLK]
    if {$output eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set offsets {}
    foreach net [concat [list $output] [register_tree_nets $output]] {
      foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        set pin $name/[[$iterm getMTerm] getName]
        if {[dict exists $ports $name] && [dict exists $pins $pin]} {
          lappend offsets [expr {[dict get $pins $pin slow] - [dict get [flop_means $means $clocks $pin] slow]}]
        }
      }
    }
    if {![llength $offsets]} {
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$worst <= $gate_branch_target} {
      continue
    }
    if {$average > $step / 2} {
      # late: the gate's clock input moves to the net that feeds its buffer
      set driver ""
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      $clock disconnect
      $clock connect $upper
      incr raised
    } elseif {$average < -$step / 2} {
      # early: buffers in front of the gate's clock input
      set count [expr {int(floor(-$average / $step + 0.5))}]
      lassign [$gate getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clock_gate_delay_$added
        incr added
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set feed [$clock getNet]
        $clock disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      incr delayed
    }
    puts [format "backend: clock gate %s, %d port registers %.1f ps from the mean on average, %.1f at worst" \
      [$gate getName] [llength $offsets] $average $worst]
  }
  if {$added} {
    global_connect
    detailed_placement
  }
  if {$raised || $added} {
    estimate_parasitics -placement
  }
  puts [format "backend: %d clock gates one level up, %d behind %d new buffers (%.1f ps a buffer)" \
    $raised $delayed $added $step]
}

# A port register that still arrives later than target ps after its
# clock's mean at SS has its clock buffer's input raised up the ungated
# tree, by as many buffer levels as the buffer's registers are late on
# average. At 1.25 GHz (stage g125) sixteen of 2,099 port registers came 33
# to 50 ps late after the steps above, against sign-off's 40 ps: ungated
# registers at the west edge, where the tree builder hung them on late
# nets behind the buffers of buffer_far_clock_sinks. Moving the registers
# onto other nets instead loaded those nets and made their other registers
# later (stage g125, first clock step of run g125-route-1).
proc backend::raise_late_port_registers {target} {
  lassign [flop_arrivals] means pins clocks
  set step [tree_step]
  if {$step <= 0.0} {
    puts "backend: no tree buffer to measure, port registers left as they are"
    return
  }
  set tree [dict create]
  foreach root [clock_root_nets] {
    foreach net [register_tree_nets $root] {
      dict set tree [$net getName] 1
    }
  }
  set raised [dict create]
  foreach inst [port_register_insts] {
    set iterm [clock_iterm $inst]
    if {$iterm eq "" || ![dict exists $tree [[$iterm getNet] getName]]} {
      continue
    }
    set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $pins $pin]} {
      continue
    }
    set off [expr {[dict get $pins $pin slow] - [dict get [flop_means $means $clocks $pin] slow]}]
    if {$off <= $target} {
      continue
    }
    set net [$iterm getNet]
    set buffer ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "" || [dict exists $raised [$buffer getName]] || \
        ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      continue
    }
    # the buffer's registers, late on average by
    set offsets {}
    foreach other [$net getITerms] {
      set name [string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName]
      if {[$other isInputSignal] && [dict exists $pins $name]} {
        lappend offsets [expr {[dict get $pins $name slow] - [dict get [flop_means $means $clocks $name] slow]}]
      }
    }
    set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set levels [expr {int(floor($average / $step + 0.5))}]
    set input [$buffer findITerm A]
    set source [$input getNet]
    set up 0
    while {$up < $levels} {
      set driver ""
      foreach other [$source getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || \
          ![dict exists $tree [[[$driver findITerm A] getNet] getName]]} {
        break
      }
      set source [[$driver findITerm A] getNet]
      incr up
    }
    dict set raised [$buffer getName] 1
    if {!$up} {
      puts [format "backend: port register %s %+.1f ps from the mean, its buffer %s not raised" $pin $off [$buffer getName]]
      continue
    }
    puts [format "backend: port register %s %+.1f ps from the mean, buffer %s (%d registers, %+.1f ps on average) raised %d levels onto %s" \
      $pin $off [$buffer getName] [llength $offsets] $average $up [$source getName]]
    $input disconnect
    $input connect $source
  }
  if {[dict size $raised]} {
    estimate_parasitics -placement
  }
  puts [format "backend: %d clock buffers of late port registers raised (target %.1f ps, %.1f ps a buffer)" \
    [dict size $raised] $target $step]
}

# The nets below a root net, reached through buffers only, that feed
# flops or further buffers: the ungated register tree
proc backend::register_tree_nets {root} {
  set found {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$net ne $root} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Late clock arrival in ps at the loads of a net, the latest corner
proc backend::net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Late clock arrival in ps at a pin, the latest corner
proc backend::pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Each macro gets a clock buffer of its own beside its clock pins: a macro
# clock pin loads a net as much as eight flops, and the macros on a shared
# leaf came 40 to 160 ps after the flops. The buffer's input goes on the
# register tree's net that brings the macro nearest its target, a lead of
# macro_clock_lead before the flops' mean arrival at SS (late arrivals),
# nearer nets first; three rounds of measuring and moving settle it.
# The lead gives the macros' 50 ps hold at their inputs some room; their
# 218 ps clock-to-output leaves the read paths' hold safe.
namespace eval backend {
  variable macro_clock_lead 30.0
}

proc backend::attach_macro_clock_pins {} {
  variable macro_clock_pins
  variable macro_clock_lead
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  estimate_parasitics -placement

  # pins of each macro, and the target arrival
  set macros [dict create]
  foreach entry $macro_clock_pins {
    lassign $entry inst_name pin root_name
    dict lappend macros $inst_name [list $pin $root_name]
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]

  # register tree nets under each root with their arrivals
  set candidates [dict create]
  foreach root_name [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 2}]] {
    set nets {}
    foreach net [register_tree_nets [$block findNet $root_name]] {
      set arrival [net_arrival $net]
      if {$arrival ne "" && $arrival ne "INF"} {
        set driver_point {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver_point [centre [[$iterm getInst] getBBox]]
          }
        }
        if {[llength $driver_point]} {
          lappend nets [list $net $arrival $driver_point]
        }
      }
    }
    dict set candidates $root_name $nets
  }

  # one buffer a macro at the middle of its clock pins, first fed with an
  # estimated delay of 40 ps from its input net to the pins
  set delays [dict create]
  set buffers [dict create]
  dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    set points {}
    foreach pair $pins {
      lappend points [centre [[$inst findITerm [lindex $pair 0]] getBBox]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set py [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set name clkbuf_macro_[string map {. _ / _} $inst_name]
    set buffer [odb::dbInst_create $block $master $name]
    set clock_net [odb::dbNet_create $block ${name}_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach pair $pins {
      [$inst findITerm [lindex $pair 0]] connect $clock_net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    dict set buffers $inst_name [list $buffer [lindex [lindex $pins 0] 1] [lindex [lindex $pins 0] 0]]
    dict set delays $inst_name 40.0
  }
  detailed_placement

  for {set round 0} {$round < 3} {incr round} {
    dict for {inst_name entry} $buffers {
      lassign $entry buffer root_name pin
      lassign [centre [$buffer getBBox]] px py
      set best ""
      foreach candidate [dict get $candidates $root_name] {
        lassign $candidate net arrival point
        set distance [to_um [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]]
        # a micron of wire counts as half a picosecond of arrival error
        set cost [expr {abs($arrival + [dict get $delays $inst_name] - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $net $cost]
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne [lindex $best 0]} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect [lindex $best 0]
      }
    }
    estimate_parasitics -placement
    set worst 0.0
    dict for {inst_name entry} $buffers {
      lassign $entry buffer root_name pin
      set net [[$buffer findITerm A] getNet]
      set arrival [pin_arrival $inst_name/$pin]
      dict set delays $inst_name [expr {$arrival - [pin_arrival [$buffer getName]/A]}]
      set worst [expr {max($worst, abs($arrival - $target))}]
      if {$round == 2} {
        puts [format "backend: %s on %s through %s, %.1f ps (target %.1f)" \
          $inst_name [$net getName] [$buffer getName] $arrival $target]
      }
    }
    puts [format "backend: macro clocks, round %d: at most %.1f ps from the target" $round $worst]
  }
}

# PORT REGISTERS
# The port budgets count from the flops' mean clock arrival, and sign-off
# holds the registers on port paths within 5% of the period of that mean at
# every corner. Their arrivals are reported after the tree, at global route
# and on the extracted layout.
# Instances of the registers on port paths: those that a data input reaches
# through logic and those that reach an output. The scan ports are left
# out: scan_en is held in each mode, and the chains are flushed at 10 ns.
proc backend::port_register_insts {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^scan_} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  # through logic from the inputs to the registers that they reach
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f,[$net getId]]} {
      continue
    }
    dict set seen f,[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  # back through logic from the outputs to the registers that reach them
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b,[$net getId]]} {
      continue
    }
    dict set seen b,[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        set other [$input getNet]
        if {[$input isInputSignal] && $other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          lappend backward $other
        }
      }
    }
  }
  return [dict values $found]
}

# The clock input of a register: its input on a clock net
proc backend::clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Each clock's mean flop arrival in ps at each corner, {clock {corner ps}};
# every flop's arrivals, {pin {corner ps}}; and each flop's clock, {pin
# clock}. Each clock has its own mean, as in sign-off's port-register
# check: at the top, one mean over clk and hclk registers lay between the
# two, and the gate and chain steps then delayed most hclk registers by
# 134 ps and hastened four clk result registers (run t10).
proc backend::flop_arrivals {} {
  set flops [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins [dict create]
  set clocks [dict create]
  set means [dict create]
  dict for {clock members} $flops {
    set sums [dict create]
    dict for {pin corners} $members {
      set name [string map {\\ {}} [get_full_name $pin]]
      if {![dict exists $clocks $name]} {
        dict set clocks $name $clock
      }
      dict for {corner time} $corners {
        if {[dict get $clocks $name] eq $clock} {
          dict set pins $name $corner [ps $time]
        }
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + [ps $time]}]
      }
    }
    dict set means $clock [dict map {corner sum} $sums {expr {$sum / max(1, [dict size $members])}}]
  }
  return [list $means $pins $clocks]
}

# A flop's clock's means, {corner ps}
proc backend::flop_means {means clocks pin} {
  return [dict get $means [dict get $clocks $pin]]
}

# Largest distance in ps from the mean over the corners
proc backend::off_mean {times means} {
  set off 0.0
  dict for {corner time} $times {
    set off [expr {max($off, abs($time - [dict get $means $corner]))}]
  }
  return $off
}

# Every port register's clock arrival against the flops' mean at each
# corner, into REPORTS_DIR/port_registers_LABEL.txt, and a summary
proc backend::report_port_registers {label} {
  lassign [flop_arrivals] means pins clocks
  set rows {}
  foreach inst [port_register_insts] {
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $pins $name]} {
      set own [flop_means $means $clocks $name]
      lappend rows [list $name [off_mean [dict get $pins $name] $own] [dict get $pins $name] \
        [dict get $clocks $name] $own]
    }
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  set file_name $::env(REPORTS_DIR)/port_registers_[string map {" " _ , ""} $label].txt
  set file [open $file_name w]
  puts $file "# Port registers' clock arrival against the mean of their clock's flops, $label (ps)"
  dict for {clock corners} $means {
    dict for {corner mean} $corners {
      puts $file [format "# mean %s %s %.1f" $clock $corner $mean]
    }
  }
  foreach row $rows {
    lassign $row name off times clock own
    set line [format "%-60s %-5s off %6.1f" $name $clock $off]
    dict for {corner time} $times {
      append line [format "  %s %7.1f (%+6.1f)" $corner $time [expr {$time - [dict get $own $corner]}]]
    }
    puts $file $line
  }
  close $file
  set beyond30 0
  foreach row $rows {
    if {[lindex $row 1] > 30.0} {
      incr beyond30
    }
  }
  puts [format "backend: %s: %d port registers, worst %.1f ps from the mean (%s), %d beyond 30 ps; list in %s" \
    $label [llength $rows] [lindex $rows 0 1] [lindex $rows 0 0] $beyond30 [file tail $file_name]]
}

# A buffer of cell on a port's net, beside the pin, named after the port
# with suffix. Brackets of a bus bit stay out of the name: sign-off's
# parasitics did not match nets on such buffers at the top (run t7).
proc backend::buffer_port {bterm cell suffix} {
  lassign [centre [$bterm getBBox]] x y
  return [insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list [to_um $x] [to_um $y]] \
    -buffer_name [string map {[ _ ] _} [$bterm getName]]_$suffix]
}

# A buffer at each data port whose net reaches cells directly (scan_in,
# which the chain stitch joins to the first flop's SI), so that hold repair
# can delay it and every switching port has a buffer
proc backend::buffer_bare_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  set fanout_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    lassign $::env(BACKEND_PORT_BUFFER) single several
    set cell [expr {[llength $iterms] == 1 ? $single : $several}]
    set buffer [buffer_port $bterm $cell buffer]
    puts "backend: $cell on input [$bterm getName] ([llength $iterms] loads)"
    if {[llength $iterms] > 1} {
      lappend fanout_nets [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    }
    incr count
  }
  if {$count} {
    detailed_placement
    estimate_parasitics -placement
  }
  # A port that reached many cells (scan_en: 3,840 SE pins in the stage,
  # 27 ns of slew, which repair_design left alone in this step) gets a
  # second level of buffers by placement.
  foreach net $fanout_nets {
    split_fanout $net
  }
  if {[llength $fanout_nets]} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "backend: [sta::max_slew_violation_count] pins over their slew limit"
}

# The loads of a net in bins of a grid, each bin driven by a buffer at its
# loads' centre, about fanout_per_buffer loads a buffer, level by level
# until the net's own driver has no more
namespace eval backend {
  variable fanout_per_buffer 32
  variable fanout_count 0
}

proc backend::split_fanout {net} {
  variable fanout_per_buffer
  variable fanout_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(BACKEND_PORT_BUFFER) 1]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
    }
  }
  if {[llength $loads] <= $fanout_per_buffer} {
    return
  }
  # columns of equal count by x, then runs of at most fanout_per_buffer
  # by y within each column
  set count [llength $loads]
  set columns [expr {int(ceil(sqrt(double($count) / $fanout_per_buffer)))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set sorted [lsort -integer -index 1 $loads]
  set bins [dict create]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $sorted [expr {$c * $per_column}] \
      [expr {($c + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $fanout_per_buffer} {
      dict set bins $c,$first [lrange $column $first [expr {$first + $fanout_per_buffer - 1}]]
    }
  }
  set index 0
  dict for {key members} $bins {
    set sx 0
    set sy 0
    foreach load $members {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set name fanout_buffer_$fanout_count
    incr fanout_count
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "backend: [llength $loads] loads of [$net getName] behind $index buffers"
  split_fanout $net
}

# The block's SDC again, now with the tree built: clocks propagated and port
# budgets from the registers' mean arrival. The delays that the flow's SDC
# copy set go first, since a delay with a reference pin does not replace them.
proc backend::read_constraints {} {
  set ::clock_tree_built 1
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    catch {unset_case_analysis [get_ports scan_en]}
  }
  source $::env(BACKEND_SDC)
  puts "backend: $::env(BACKEND_SDC) read with the tree built"
  if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    # Functional mode holds scan_en at 0 and shift mode runs at 10 ns, so its
    # setup at the functional period binds in neither; hold stays timed.
    set_false_path -setup -from [get_ports scan_en]
  }
}

# REPORTS
# Worst setup and hold slack, total negative slack and violations in ps at
# each corner
proc backend::report_corners {label} {
  puts "backend: $label"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach min_max {max min} {
      lappend figures [ps [sta::worst_slack_scene $scene $min_max]] \
        [ps [sta::total_negative_slack_scene_cmd $scene $min_max]]
    }
    puts [format "backend:   %-5s setup wns %7.1f tns %9.1f   hold wns %7.1f tns %9.1f" $name {*}$figures]
  }
  puts [format "backend:   endpoints failing setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Clock arrival in ps at each corner, midway between early and late, as
# sign-off measures it: mean, least and most over the flops, and each macro
# clock pin; then the stock skew report
proc backend::report_clock {label} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  puts "backend: $label"
  set flops [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock [dict keys $flops] {
    set times {}
    dict for {pin corners} [dict get $flops $clock] {
      dict for {corner time} $corners {
        dict lappend times $corner [ps $time]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "backend:   %-5s %s flops %d: mean %.1f, least %.1f, most %.1f, spread %.1f" \
        $corner $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] \
      -filter "direction == input"] {
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $corners]} {
      continue
    }
    set line [format "backend:   macro %-28s" [get_full_name $pin]]
    dict for {clock times} $corners {
      dict for {corner time} $times {
        append line [format " %s %.1f" $corner [ps $time]]
      }
    }
    puts $line
  }
  foreach name [sta::scenes] {
    report_clock_skew -setup -scenes $name -digits 1
  }
}

# Worst setup and hold paths at each corner
proc backend::report_paths {file} {
  foreach name [sta::scenes] {
    foreach min_max {max min} {
      report_checks -path_delay $min_max -scenes $name -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 >> $file
    }
  }
  puts "backend: worst paths in $file"
}
