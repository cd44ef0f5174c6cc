# Full scan by odb for ASAP7: scan flops, clock gates open in shift, and
# chains stitched by placement.
#
#   scan::swap_flops SCAN_EN          after the floorplan
#   scan::enable_clock_gates SCAN_EN  after the floorplan
#   scan::stitch_chains CHAINS REPORT_DIR   after global placement
#
# ASAP7's scan flop SDFH has only QN, so every stage of a chain inverts: a
# chain of n flops gives scan_in inverted n times at scan_out. The flops with
# an asynchronous set or reset (the reset synchronisers, DFFASRHQN) have no
# scan twin and stay out of the chains. Macros are not on chains.

namespace eval scan {
  variable clock_roots [dict create]
  # Buffer that drives each scan_out: cell, input, output. The flow's place
  # step clears MIN_BUF_CELL_AND_PORTS.
  variable out_buffer {BUFx2_ASAP7_75t_L A Y}
}

# UNITS AND LOOKUPS
proc scan::block {} {
  return [ord::get_db_block]
}

proc scan::to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc scan::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name in the libraries"
  }
  return $master
}

proc scan::master_name {inst} {
  return [[$inst getMaster] getName]
}

proc scan::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] ([master_name $inst]) has no pin $pin"
  }
  return [$iterm getNet]
}

# Net of a port, made if the port has none
proc scan::port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Centre of a placed port, or the middle of the die's south edge
proc scan::port_point {name} {
  set bterm [[block] findBTerm $name]
  if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set die [[block] getDieArea]
  return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
}

proc scan::inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELL KINDS
# The flop's scan twin, same edge, drive and threshold; "" if it has none
proc scan::scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    return "SDF${edge}x${drive}_$flavour"
  }
  return ""
}

proc scan::is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [master_name $inst]]
}

proc scan::is_flop {inst} {
  return [regexp {^(DFF|SDF)} [master_name $inst]]
}

proc scan::is_clock_gate {inst} {
  return [regexp {^ICG} [master_name $inst]]
}

proc scan::is_async_flop {inst} {
  return [regexp {^DFFASR} [master_name $inst]]
}

# Input pin of a buffer or inverter, or "" for any other cell
proc scan::repeater_input {inst} {
  if {[regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]]} {
    return A
  }
  return ""
}

proc scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# CLOCK ROOTS
# The clock port that reaches a clock pin through buffers, inverters and
# clock gates, with its polarity: {clk 0}, or "" if logic or nothing drives it.
proc scan::clock_root {net} {
  variable clock_roots
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  set driver [driver_of $net]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set root [clock_root [pin_net $inst CLK]]
    } elseif {[set pin [repeater_input $inst]] ne ""} {
      set root [clock_root [pin_net $inst $pin]]
      if {$root ne "" && [regexp {^(INV|CKINV)} [master_name $inst]]} {
        lset root 1 [expr {1 - [lindex $root 1]}]
      }
    }
  }
  dict set clock_roots $key $root
  return $root
}

# The clock port of a flop; a flop that takes the falling edge stops the run
proc scan::flop_clock {inst} {
  set root [clock_root [pin_net $inst CLK]]
  if {$root eq ""} {
    error "scan: the clock pin of [$inst getName] does not trace to a clock port"
  }
  lassign $root port inverted
  if {$inverted != [regexp {^SDFL} [master_name $inst]]} {
    error "scan: [$inst getName] takes the falling edge of $port; chains here hold rising-edge flops only"
  }
  return $port
}

# Clock ports of a macro: those of its pins on a traced clock net
proc scan::macro_clocks {inst} {
  variable clock_roots
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $clock_roots [$net getName]]} {
      set root [dict get $clock_roots [$net getName]]
      if {$root ne ""} {
        lappend ports [lindex $root 0]
      }
    }
  }
  return [lsort -unique $ports]
}

# SWAP
# Each DFFHQN or DFFLQN becomes its scan twin under the same name, place and
# nets, with SE on the scan enable. The instance is made anew: odb swaps
# masters only between cells with the same pins.
proc scan::swap_flops {scan_en} {
  set scan_en_net [port_net $scan_en]
  set swapped [dict create]
  set kept {}
  set flops {}
  foreach inst [[block] getInsts] {
    set master [master_name $inst]
    if {[scan_twin $master] ne ""} {
      lappend flops $inst
    } elseif {[is_async_flop $inst]} {
      lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set old [master_name $inst]
    set new [scan_twin $old]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set dont_touch [$inst isDoNotTouch]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [find_master $new] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en_net
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    $twin setDoNotTouch $dont_touch
    $twin setOrient $orient
    $twin setLocation {*}$location
    if {$status ni {NONE UNPLACED}} {
      $twin setPlacementStatus $status
    }
    dict incr swapped "$old -> $new"
  }

  set total 0
  dict for {kind count} $swapped {
    puts [format "scan: %5d %s" $count $kind]
    incr total $count
  }
  puts "scan: $total flops swapped to scan flops, SE on $scan_en"
  puts "scan: [llength $kept] flops with asynchronous set or reset kept out of the chains: [lsort $kept]"
  return $total
}

# CLOCK GATES
# Synthesis ties each ICG's SE low; in shift the gates must pass the clock.
proc scan::enable_clock_gates {scan_en} {
  set scan_en_net [port_net $scan_en]
  set gates 0
  set ties 0
  foreach inst [[block] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set se [$inst findITerm SE]
    set old [$se getNet]
    if {$old eq $scan_en_net} {
      continue
    }
    if {$old ne "NULL"} {
      $se disconnect
      incr ties [remove_idle_tie $old]
    }
    $se connect $scan_en_net
    incr gates
  }
  puts "scan: $gates clock gates have SE on $scan_en, $ties tie cells removed"
  return $gates
}

# A tie cell whose net has lost all its loads goes, and its net with it.
proc scan::remove_idle_tie {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return 0
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![regexp {^TIE} [master_name $inst]]} {
    return 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

# SYNCHRONISERS
# A first stage takes its D, through buffers and inverters only, from a flop
# or macro of another clock; its output feeds one flop of its own clock, the
# second stage, and nothing else. The chain goes from the first stage
# straight to the second, so that the first drives no other flop.
proc scan::d_source {inst} {
  set net [pin_net $inst D]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set pin [repeater_input $source]
    if {$pin eq ""} {
      return $source
    }
    set net [pin_net $source $pin]
  }
  return ""
}

# Flops that QN reaches through buffers and inverters; "" if it reaches any
# other cell or a port
proc scan::sole_followers {inst} {
  set followers {}
  set nets [list [pin_net $inst QN]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $load] && $pin eq "D"} {
        lappend followers $load
      } elseif {[repeater_input $load] ne ""} {
        lappend nets [pin_net $load Y]
      } else {
        return ""
      }
    }
  }
  return $followers
}

# Dictionary first stage -> second stage, by instance name
proc scan::synchronisers {flops} {
  set pairs [dict create]
  foreach inst $flops {
    set source [d_source $inst]
    if {$source eq ""} {
      continue
    }
    if {[is_flop $source]} {
      set source_clocks [list [flop_clock $source]]
    } elseif {[[$source getMaster] isBlock]} {
      set source_clocks [macro_clocks $source]
    } else {
      continue
    }
    set clock [flop_clock $inst]
    if {![llength $source_clocks] || $clock in $source_clocks} {
      continue
    }
    set followers [sole_followers $inst]
    if {[llength $followers] == 1 && [flop_clock [lindex $followers 0]] eq $clock} {
      dict set pairs [$inst getName] [[lindex $followers 0] getName]
    } else {
      puts "scan: [$inst getName] takes data from another clock but is no synchroniser's first stage"
    }
  }
  return $pairs
}

# ORDER
# Greedy nearest neighbour over a grid of bins, from the scan_in pin. A unit
# is a flop, or a synchroniser's two stages, entered at the first and left at
# the second.
proc scan::order_units {units start} {
  set count [llength $units]
  if {!$count} {
    return {}
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $unit entry_point] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
  # about four units a bin
  set side [expr {max(1, int(sqrt(4.0 * $width * $height / $count)))}]
  set columns [expr {$width / $side + 1}]
  set rows [expr {$height / $side + 1}]

  set bins [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set bx [expr {([lindex $xs $i] - $x0) / $side}]
    set by [expr {([lindex $ys $i] - $y0) / $side}]
    dict lappend bins "$bx,$by" $i
  }

  set order {}
  lassign $start x y
  for {set step 0} {$step < $count} {incr step} {
    set cx [expr {min(max(($x - $x0) / $side, 0), $columns - 1)}]
    set cy [expr {min(max(($y - $y0) / $side, 0), $rows - 1)}]
    set best -1
    set best_distance 0
    set limit [expr {max($columns, $rows)}]
    for {set ring 0} {$ring <= $limit} {incr ring} {
      # every unit beyond this ring is at least (ring - 1) bins away
      if {$best >= 0 && ($ring - 1) * $side > $best_distance} {
        break
      }
      foreach key [ring_bins $cx $cy $ring $columns $rows] {
        if {![dict exists $bins $key]} {
          continue
        }
        foreach i [dict get $bins $key] {
          set distance [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
            set best_key $key
          }
        }
      }
    }
    set members [dict get $bins $best_key]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members]} {
      dict set bins $best_key $members
    } else {
      dict unset bins $best_key
    }
    set unit [lindex $units $best]
    lappend order $unit
    lassign [dict get $unit exit_point] x y
  }
  return $order
}

proc scan::ring_bins {cx cy ring columns rows} {
  set keys {}
  if {$ring == 0} {
    return [list "$cx,$cy"]
  }
  for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
    if {$bx < 0 || $bx >= $columns} {
      continue
    }
    foreach by [list [expr {$cy - $ring}] [expr {$cy + $ring}]] {
      if {$by >= 0 && $by < $rows} {
        lappend keys "$bx,$by"
      }
    }
  }
  for {set by [expr {$cy - $ring + 1}]} {$by < $cy + $ring} {incr by} {
    if {$by < 0 || $by >= $rows} {
      continue
    }
    foreach bx [list [expr {$cx - $ring}] [expr {$cx + $ring}]] {
      if {$bx >= 0 && $bx < $columns} {
        lappend keys "$bx,$by"
      }
    }
  }
  return $keys
}

# STITCH
# chains: a list of {name clock scan_in scan_out}, one for each clock domain.
# Every scan flop joins the chain of its clock: SI from the previous flop's
# QN (from scan_in for the first), and scan_out from the last QN through a
# buffer. The tie that held scan_out low goes. Writes scan_chains.tsv (one
# line a chain) and scan_order.txt (the flops in order) into report_dir.
proc scan::stitch_chains {chains report_dir} {
  variable clock_roots
  set clock_roots [dict create]

  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan: [$inst getName] has SI connected already; the chains are stitched"
      }
    } elseif {[is_flop $inst] && ![is_async_flop $inst]} {
      error "scan: [$inst getName] ([master_name $inst]) was not swapped to a scan flop"
    }
  }

  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [flop_clock $inst] $inst
  }
  set listed {}
  foreach chain $chains {
    lappend listed [lindex $chain 1]
  }
  foreach clock [dict keys $domains] {
    if {$clock ni $listed} {
      error "scan: [llength [dict get $domains $clock]] flops on clock $clock, which has no chain"
    }
  }

  set pairs [synchronisers $flops]
  set seconds [dict values $pairs]
  dict for {first second} $pairs {
    puts "scan: synchroniser $first -> $second kept together"
  }

  file mkdir $report_dir
  set table [open [file join $report_dir scan_chains.tsv] w]
  set listing [open [file join $report_dir scan_order.txt] w]
  puts $table "chain\tclock\tscan_in\tscan_out\tlength\tinverted\twire_um"
  set total 0
  foreach chain $chains {
    lassign $chain name clock scan_in scan_out
    set members {}
    if {[dict exists $domains $clock]} {
      set members [dict get $domains $clock]
    }
    set units {}
    foreach inst $members {
      set first [$inst getName]
      if {$first in $seconds} {
        continue
      }
      set insts [list $inst]
      if {[dict exists $pairs $first]} {
        lappend insts [[block] findInst [dict get $pairs $first]]
      }
      lappend units [dict create insts $insts \
        entry_point [inst_point [lindex $insts 0]] exit_point [inst_point [lindex $insts end]]]
    }
    set order {}
    foreach unit [order_units $units [port_point $scan_in]] {
      lappend order {*}[dict get $unit insts]
    }
    lassign [connect_chain $order $scan_in $scan_out] wire longest
    set length [llength $order]
    incr total $length
    puts $table [format "%s\t%s\t%s\t%s\t%d\t%d\t%.1f" \
      $name $clock $scan_in $scan_out $length [expr {$length % 2}] $wire]
    puts $listing "chain $name: $scan_in -> $scan_out ($clock, $length flops)"
    foreach inst $order {
      puts $listing "  [$inst getName]"
    }
    puts [format "scan: chain %s, %s -> %s on %s: %d flops, %s, about %.0f um of wire, longest link %.1f um" \
      $name $scan_in $scan_out $clock $length \
      [expr {$length % 2 ? "inverting" : "not inverting"}] $wire $longest]
  }
  close $table
  close $listing
  puts "scan: $total flops on [llength $chains] chains, no lockup latch (one chain a clock)"
  return $total
}

# Wires one chain in the given order; returns its length and its longest
# link in um (Manhattan, cell centre to cell centre)
proc scan::connect_chain {order scan_in scan_out} {
  set previous_net [port_net $scan_in]
  set point [port_point $scan_in]
  set wire 0
  set longest 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set here [inst_point $inst]
    set link [expr {abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
    set point $here
    set previous_net [pin_net $inst QN]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [block] "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # scan_out: its tie goes, a buffer drives it from the last QN
  set out_net [port_net $scan_out]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^TIE} [master_name $inst]]} {
      error "scan: $scan_out is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy $inst
  }
  variable out_buffer
  lassign $out_buffer buffer_cell in_pin out_pin
  set name [string map {[ _ ] _} "${scan_out}_buffer"]
  set driver [odb::dbInst_create [block] [find_master $buffer_cell] $name]
  [$driver findITerm $in_pin] connect $previous_net
  [$driver findITerm $out_pin] connect $out_net
  lassign $point x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set end [port_point $scan_out]
  set link [expr {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])}]
  set wire [expr {$wire + $link}]
  set longest [expr {max($longest, $link)}]
  return [list [to_um $wire] [to_um $longest]]
}
