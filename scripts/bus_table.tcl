# Long-bus figures of one level's layout for the hand-off notes. Each leg of a
# bus is traced from its pins through repeaters to the cells at its far end.
source [file join [file dirname [info script]] open_db.tcl]

set block [open_db_from_env bus_table]
if {![info exists ::env(BUS_OUT)] || $::env(BUS_OUT) eq ""} {
  error "bus_table: set BUS_OUT"
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

proc repeater {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc other_pin {iterm direction} {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin getIoType] eq $direction && [$pin getSigType] eq "SIGNAL"} {
      return $pin
    }
  }
  error "bus_table: [[$iterm getInst] getName] has no $direction pin"
}

proc kind {object} {
  if {[string match *BTerm* $object]} {
    return port
  }
  set master [[$object getInst] getMaster]
  if {[$master isBlock]} {
    return pin
  }
  if {[regexp {^(DFF|SDF|ICG)} [$master getName]]} {
    return register
  }
  return logic
}

# Paths from a driving pin through repeaters to every cell that it reaches:
# {end length_um repeaters longest_span_um}. The nets passed go to leg_nets.
proc forward {driver {length 0.0} {count 0} {span 0.0}} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    return {}
  }
  dict set ::leg_nets $net 1
  set ends {}
  set sinks [lmap pin [$net getITerms] {expr {[$pin getIoType] eq "INPUT" ? $pin : [continue]}}]
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend sinks $port
    }
  }
  foreach sink $sinks {
    set step [distance_um $driver $sink]
    set reach [expr {$length + $step}]
    set longest [expr {max($span, $step)}]
    if {![string match *BTerm* $sink] && [repeater $sink]} {
      lappend ends {*}[forward [other_pin $sink OUTPUT] $reach [expr {$count + 1}] $longest]
    } else {
      lappend ends [list $sink $reach $count $longest]
    }
  }
  return $ends
}

# The path from a sink pin back through repeaters to the cell that drives it
proc backward {sink {length 0.0} {count 0} {span 0.0}} {
  set net [$sink getNet]
  if {$net eq "NULL"} {
    return {}
  }
  dict set ::leg_nets $net 1
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set driver $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set driver $port
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set step [distance_um $driver $sink]
  set reach [expr {$length + $step}]
  set longest [expr {max($span, $step)}]
  if {![string match *BTerm* $driver] && [repeater $driver]} {
    return [backward [other_pin $driver INPUT] $reach [expr {$count + 1}] $longest]
  }
  return [list [list $driver $reach $count $longest]]
}

# Routing layers of a net's wires, with their length in um
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 3 && [lindex $last 2] eq $layer} {
        set step [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $::dbu}]
        dict incr lengths $layer 0
        dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
      }
      set last [list {*}$point $layer]
    }
  }
  return $lengths
}

# Layers of a port or a partition pin
proc pin_layers {object} {
  set layers {}
  if {[string match *BTerm* $object]} {
    foreach pin [$object getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  } else {
    foreach pin [[$object getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

# LEGS
# bus, leg, direction, start pins, and the kinds of ends that belong to it
proc block_pins {instances pattern} {
  set pins {}
  foreach name $instances {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "bus_table: no instance $name"
    }
    foreach pin [$inst getITerms] {
      if {[string match $pattern [[$pin getMTerm] getName]]} {
        lappend pins $pin
      }
    }
  }
  if {$pins eq ""} {
    error "bus_table: no pin $pattern on $instances"
  }
  return $pins
}

proc ports {patterns} {
  set found {}
  foreach port [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend found $port
        break
      }
    }
  }
  if {$found eq ""} {
    error "bus_table: no port matches $patterns"
  }
  return $found
}

set key_in {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}
set key_out {key*_crd key*_rdy}
set ahb_in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
set ahb_out {ahb_hrdata* ahb_hreadyout ahb_hresp}
set stages {u_stage0 u_stage1 u_stage2 u_stage3}
set partitions [list u_fe {*}$stages]
set legs {}
switch $level {
  lpm_top {
    lappend legs [list ring channels forward [concat [block_pins u_fe lane_out*] \
      [block_pins [lrange $stages 0 2] ring_out*]] {pin}]
    lappend legs [list return channels forward [block_pins $stages ret_out*] {pin}]
    lappend legs [list return turn forward [block_pins u_stage3 ring_out*] {pin}]
    lappend legs [list result ring_out forward [block_pins u_stage3 ring_out*] {register logic}]
    lappend legs [list result res backward [ports res*] {register logic}]
    lappend legs [list key key_in forward [ports $key_in] {pin}]
    lappend legs [list key key_out backward [ports $key_out] {pin}]
    lappend legs [list config stations backward [block_pins $partitions cfg_*] {register logic}]
    lappend legs [list ahb ahb_in forward [ports $ahb_in] {register logic}]
    lappend legs [list ahb ahb_out backward [ports $ahb_out] {register logic}]
  }
  lpm_stage {
    lappend legs [list ring ring_in forward [ports ring_in*] {register logic}]
    lappend legs [list ring ring_out backward [ports ring_out*] {register logic}]
    lappend legs [list return ret_in forward [ports ret_in*] {register logic}]
    lappend legs [list return ret_out backward [ports ret_out*] {register logic}]
    lappend legs [list config cfg forward [ports cfg_*] {register logic}]
  }
  lpm_fe {
    lappend legs [list ring lane_out backward [ports lane_out*] {register logic}]
    lappend legs [list return ret_in forward [ports ret_in*] {register logic}]
    lappend legs [list key key_in forward [ports $key_in] {register logic}]
    lappend legs [list key key_out backward [ports $key_out] {register logic}]
    lappend legs [list config cfg forward [ports cfg_*] {register logic}]
  }
  default {
    error "bus_table: no bus legs for $level"
  }
}

# MEASURE
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set out [open $::env(BUS_OUT) w]
puts $out [join {level bus leg pins ends registers longest_um repeaters span_um layers layer_source} \t]
foreach leg $legs {
  lassign $leg bus name direction starts kinds
  set ends 0
  set registers {}
  set longest 0.0
  set repeaters 0
  set span 0.0
  set layers {}
  set ::leg_nets {}
  foreach start $starts {
    set found [expr {$direction eq "forward" ? [forward $start] : [backward $start]}]
    foreach path $found {
      lassign $path end length count segment
      set end_kind [kind $end]
      if {$end_kind ni $kinds} {
        continue
      }
      incr ends
      if {$end_kind eq "register"} {
        dict set registers [[$end getInst] getName] 1
      }
      set longest [expr {max($longest, $length)}]
      set repeaters [expr {max($repeaters, $count)}]
      set span [expr {max($span, $segment)}]
      if {!$routed} {
        foreach object [list $start $end] {
          if {[kind $object] in {port pin}} {
            lappend layers {*}[pin_layers $object]
          }
        }
      }
    }
  }
  if {$routed} {
    foreach net [dict keys $::leg_nets] {
      dict for {layer length} [wire_layers $net] {
        dict incr layers $layer 0
        dict set layers $layer [expr {[dict get $layers $layer] + $length}]
      }
    }
  }
  if {$ends == 0} {
    error "bus_table: $bus $name reaches nothing"
  }
  if {$routed} {
    set source routed
    set layers [lmap layer [lsort [dict keys $layers]] {format %s:%.0f $layer [dict get $layers $layer]}]
  } else {
    set source pins
    set layers [lsort -unique $layers]
  }
  puts $out [join [list $level $bus $name [llength $starts] $ends [dict size $registers] [format %.1f $longest] \
    $repeaters [format %.1f $span] [join $layers ,] $source] \t]
}
close $out
puts "bus_table: $level, [llength $legs] legs, layers from [expr {$routed ? "routed wires" : "pins"}] -> $::env(BUS_OUT)"
