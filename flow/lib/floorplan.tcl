source [file join [file dirname [info script]] grid.tcl]

# UNITS AND OUTLINES
proc dbu_per_um {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [dbu_per_um]}]
}

proc to_dbu {um} {
  return [expr {round($um * [dbu_per_um])}]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc core_box {} {
  return [box_um [[ord::get_db_block] getCoreArea]]
}

proc die_box {} {
  return [box_um [[ord::get_db_block] getDieArea]]
}

# Smallest step in um that lands on both the rows and the tracks of a layer,
# counted from the core's lower edge
proc row_track_step {layer} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set a $row_height
  set b $pitch
  while {$b != 0} {
    set t [expr {$a % $b}]
    set a $b
    set b $t
  }
  return [to_um [expr {$row_height / $a * $pitch}]]
}

proc site_width {} {
  return [to_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
}

# Round down to a multiple of step counted from origin
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# MACROS
# Instance names of one master, in dictionary order so that generate
# indices count up
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "floorplan: no instance of $master in the netlist"
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [to_um [$cell getWidth]] [to_um [$cell getHeight]]]
}

# Lower left corner of the placed outline at (x, y) um, fixed
proc place_block {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: %-40s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# PINS
# Bit names of a bus port, lowest index first, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc ports_of {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Every other track of a layer across one side of the die, in um, between the
# core's ends and clear of the keep-out bands. Tracks keep their parity from
# the die origin, so outlines of equal height get equal positions.
proc pin_slots {layer side keepouts} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [core_box] core_lx core_ly core_ux core_uy
  if {$side in {west east}} {
    set coords [$grid getGridY]
    set low $core_ly
    set high $core_uy
  } else {
    set coords [$grid getGridX]
    set low $core_lx
    set high $core_ux
  }
  set slots {}
  set index 0
  foreach coord $coords {
    set position [to_um $coord]
    set clear [expr {$index % 2 == 0 && $position > $low && $position < $high}]
    foreach band $keepouts {
      if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots $position
    }
    incr index
  }
  return $slots
}

# count consecutive slots centred on position
proc slots_around {slots position count} {
  set first 0
  while {$first < [llength $slots] && [lindex $slots $first] < $position} {
    incr first
  }
  set first [expr {$first - $count / 2}]
  set last [expr {$first + $count - 1}]
  if {$first < 0 || $last >= [llength $slots]} {
    error "floorplan: $count pins do not fit around $position"
  }
  return [lrange $slots $first $last]
}

# The lower half of count from the lowest slot up and the upper half from
# the highest slot down, lowest first
proc slots_at_ends {slots count} {
  set lower [expr {$count / 2}]
  set upper [expr {$count - $lower}]
  if {$count > [llength $slots]} {
    error "floorplan: $count pins do not fit at the ends"
  }
  return [concat [lrange $slots 0 [expr {$lower - 1}]] [lrange $slots end-[expr {$upper - 1}] end]]
}

# count slots above (direction 1) or below (direction -1) position, nearest first
proc slots_beside {slots position count direction} {
  set found {}
  if {$direction > 0} {
    foreach slot $slots {
      if {$slot > $position && [llength $found] < $count} {
        lappend found $slot
      }
    }
  } else {
    foreach slot [lreverse $slots] {
      if {$slot < $position && [llength $found] < $count} {
        lappend found $slot
      }
    }
  }
  if {[llength $found] < $count} {
    error "floorplan: $count pins do not fit beside $position"
  }
  return $found
}

proc nearest_slot {slots position} {
  set best [lindex $slots 0]
  foreach slot $slots {
    if {abs($slot - $position) < abs($best - $position)} {
      set best $slot
    }
  }
  return $best
}

# Fixed pins on one side, one position each; pins reach 0.3 um into the die
proc place_side_pins {ports layer side positions} {
  if {[llength $ports] != [llength $positions]} {
    error "floorplan: [llength $ports] pins for [llength $positions] positions"
  }
  lassign [die_box] lx ly ux uy
  set width [to_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach port $ports position $positions {
    switch $side {
      west  { set location [list $lx $position] ; set size [list 0.3 $width] }
      east  { set location [list $ux $position] ; set size [list 0.3 $width] }
      south { set location [list $position $ly] ; set size [list $width 0.3] }
      north { set location [list $position $uy] ; set size [list $width 0.3] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
  puts [format "floorplan: %4d pins on %-5s %s from %.3f to %.3f" [llength $ports] $side \
    $layer [lindex $positions 0] [lindex $positions end]]
}

# Every port must have been placed by the plan
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: [llength $missing] ports have no place in the pin plan: [lrange $missing 0 9]"
  }
}

# BOUNDARY REGISTERS
# Registers and clock gates reached from a port through at most three
# combinational cells (port buffer, inverter, fanout buffer): forward from
# inputs, backward from outputs
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level <= 3 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set io [[$iterm getMTerm] getIoType]
          if {$forward && $io ne "INPUT" || !$forward && $io ne "OUTPUT"} {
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
          foreach other [$inst getITerms] {
            set other_io [[$other getMTerm] getIoType]
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" &&
                ($forward && $other_io eq "OUTPUT" || !$forward && $other_io eq "INPUT")} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

# Clock gates that drive the clock pins of the given registers
proc clock_gates_of {registers} {
  set found [dict create]
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
          dict set found [$gate getName] $gate
        }
      }
    }
  }
  return [dict values $found]
}

# Keep instances inside a strip of the given width along one side of the die,
# over the span {low high} along the side (the whole core when empty). Other
# cells may share the strip.
proc confine_to_strip {name side width insts {span {}}} {
  if {![llength $insts]} {
    error "floorplan: no instance for region $name"
  }
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
  lassign [core_box] lx ly ux uy
  switch $side {
    west  { set ux [expr {$die_lx + $width}] }
    east  { set lx [expr {$die_ux - $width}] }
    south { set uy [expr {$die_ly + $width}] }
    north { set ly [expr {$die_uy - $width}] }
  }
  if {[llength $span] && $side in {west east}} {
    lassign $span ly uy
  } elseif {[llength $span]} {
    lassign $span lx ux
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  set kept 0
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr kept
    }
  }
  puts [format "floorplan: %4d instances kept within %.1f um of the %s edge, %.1f to %.1f um (%s)" \
    $kept $width $side [expr {$side in {west east} ? $ly : $lx}] \
    [expr {$side in {west east} ? $uy : $ux}] $name]
}

# PORT BUFFERS
# The flow's port buffers are made here, ahead of the strips, so that each can
# join the strip of its register. dont_touch keeps them through the buffer
# removal that precedes timing-driven global placement; the hook after global
# placement lifts it.
proc buffer_all_ports {} {
  set_dont_use $::env(DONT_USE_CELLS)
  buffer_ports
  foreach inst [port_buffers [all_port_names]] {
    $inst setDoNotTouch 1
  }
}

proc all_port_names {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Buffers that buffer_ports put on the given ports' nets
proc port_buffers {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}
