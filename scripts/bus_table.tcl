# Long-bus figures of one level's layout for the hand-off notes. Each leg of a
# bus is traced from its pins through repeaters to the cells at its far end,
# and every path is written with the routed length of each net on it, the
# repeaters it passes and the place of the cell at its far end. The wire of
# each leg is summed by routing layer from the routed wires of its nets. A
# database without routed wires gives half-perimeter net lengths and the
# layers of the pins instead, and says so.
#
# Output (BUS_OUT), tab-separated, the first column naming the record:
#   info   KEY VALUE
#   path   LEG START START_KIND X0_UM Y0_UM END END_KIND END_MASTER X_UM Y_UM
#          REPEATERS NETS
#   unused LEG START      a start that reaches nothing, where that is allowed
#   net    NAME UM SINKS LAYERS  each net on a path once, with its number of
#          sinks and LAYERS as LAYER=UM ...
# REPEATERS lists the repeaters' masters from START to END ("-" for none),
# NETS the names of the nets on the path from START to END, space-separated.
# X_UM and Y_UM are the centre of the END cell or pin in the level's own
# coordinates, X0_UM and Y0_UM that of START. A backward leg starts at a port or pin and ends at the cell
# that drives it.
source [file join [file dirname [info script]] open_db.tcl]

proc fail {message} {
  puts stderr "bus_table: $message"
  exit 1
}

if {[catch {open_db_from_env bus_table} block]} {
  fail $block
}
if {![info exists ::env(BUS_OUT)] || $::env(BUS_OUT) eq ""} {
  fail "set BUS_OUT"
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {object} {
  if {[string match *BTerm* $object]} {
    set box [$object getBBox]
  } elseif {[[[$object getInst] getMaster] isBlock]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc name_of {object} {
  if {[string match *BTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc master_of {object} {
  if {[string match *BTerm* $object]} {
    return port
  }
  return [[[$object getInst] getMaster] getName]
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
  fail "[[$iterm getInst] getName] has no $direction pin"
}

# port, pin (of a partition, in the top), macro, register, clock_gate, logic
proc kind {object} {
  if {[string match *BTerm* $object]} {
    return port
  }
  set master [[$object getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match lpm_* [$master getName]] ? "pin" : "macro"}]
  }
  set name [$master getName]
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return register
  }
  return logic
}

# NET LENGTHS
# Routed: each wire segment's length on its layer, from the wire's points;
# a via carries the last point to the via's other layer. Placed: the half
# perimeter of the net's pins, on the layers of its ports and partition pins.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc wire_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {[llength $last] == 3} {
        lset last 2 [[$decoder getLayer] getName]
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 3 && [lindex $last 2] eq $layer} {
        set step [expr {double(abs([lindex $point 0] - [lindex $last 0]) \
                               + abs([lindex $point 1] - [lindex $last 1])) / $::dbu}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
      }
      set last [list {*}$point $layer]
    }
  }
  return $lengths
}

proc pin_layers {object} {
  set layers {}
  if {[string match *BTerm* $object]} {
    foreach pin [$object getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  } elseif {[kind $object] eq "pin"} {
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

proc placed_layers {net} {
  set xs {}
  set ys {}
  set layers {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    lassign [centre $object] x y
    lappend xs $x
    lappend ys $y
    lappend layers {*}[pin_layers $object]
  }
  if {$xs eq ""} {
    return {}
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set layers [lsort -unique $layers]
  if {$layers eq ""} {
    set layers [list placed]
  }
  set share [expr {$length / [llength $layers]}]
  return [concat {*}[lmap layer $layers {list $layer $share}]]
}

# net -> {layer um ...}, measured once
proc net_layers {net} {
  if {![dict exists $::net_cache $net]} {
    dict set ::net_cache $net [expr {$::routed ? [wire_layers $net] : [placed_layers $net]}]
  }
  return [dict get $::net_cache $net]
}
set net_cache {}

proc net_um {net} {
  set total 0.0
  foreach {layer length} [net_layers $net] {
    set total [expr {$total + $length}]
  }
  return $total
}

# TRACING
# A path is {end nets repeaters}: the object at the far end, the nets from
# the start and the masters of the repeaters passed.
proc forward {driver {nets {}} {repeaters {}}} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lappend nets $net
  set paths {}
  foreach pin [$net getITerms] {
    if {$pin eq $driver || [$pin getIoType] ne "INPUT"} {
      continue
    }
    if {[repeater $pin]} {
      lappend paths {*}[forward [other_pin $pin OUTPUT] $nets [concat $repeaters [master_of $pin]]]
    } else {
      lappend paths [list $pin $nets $repeaters]
    }
  }
  foreach port [$net getBTerms] {
    if {$port ne $driver && [$port getIoType] eq "OUTPUT"} {
      lappend paths [list $port $nets $repeaters]
    }
  }
  return $paths
}

proc backward {sink {nets {}} {repeaters {}}} {
  set net [$sink getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lappend nets $net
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
  if {![string match *BTerm* $driver] && [repeater $driver]} {
    return [backward [other_pin $driver INPUT] $nets [concat $repeaters [master_of $driver]]]
  }
  return [list [list $driver $nets $repeaters]]
}

# LEGS
# leg, direction, start pins, end kinds, end name pattern, whether every
# start must reach an end
proc block_pins {instance pattern} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    fail "$::level has no instance $instance"
  }
  set pins {}
  foreach pin [$inst getITerms] {
    if {[string match $pattern [[$pin getMTerm] getName]]} {
      lappend pins $pin
    }
  }
  if {$pins eq ""} {
    fail "$instance has no pin $pattern"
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
    fail "$::level has no port $patterns"
  }
  return $found
}

set key_in {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}
set key_out {key*_crd key*_rdy}
set ahb_in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
set ahb_out {ahb_hrdata* ahb_hreadyout ahb_hresp}
set cells {register clock_gate logic macro}
set stages {u_stage0 u_stage1 u_stage2 u_stage3}
set short {u_fe fe u_stage0 s0 u_stage1 s1 u_stage2 s2 u_stage3 s3}
set legs {}
switch $level {
  lpm_top {
    lappend legs [list ring_fe_s0 forward [block_pins u_fe lane_out*] pin u_stage0/ring_in* 1]
    foreach from [lrange $stages 0 2] to [lrange $stages 1 3] {
      lappend legs [list ring_[dict get $short $from]_[dict get $short $to] forward \
        [block_pins $from ring_out*] pin $to/ring_in* 1]
    }
    lappend legs [list turn_s3 forward [block_pins u_stage3 ring_out*] pin u_stage3/ret_in* 1]
    foreach from [lreverse [lrange $stages 1 3]] to [lreverse [lrange $stages 0 2]] {
      lappend legs [list return_[dict get $short $from]_[dict get $short $to] forward \
        [block_pins $from ret_out*] pin $to/ret_in* 1]
    }
    lappend legs [list return_s0_fe forward [block_pins u_stage0 ret_out*] pin u_fe/ret_in* 1]
    lappend legs [list key_in forward [ports $key_in] pin u_fe/* 1]
    lappend legs [list key_out backward [ports $key_out] pin u_fe/* 1]
    lappend legs [list result_in forward [block_pins u_stage3 ring_out*] $cells * 0]
    lappend legs [list result_out backward [ports res*] $cells * 1]
    foreach partition [list u_fe {*}$stages] {
      lappend legs [list config_[dict get $short $partition] backward [block_pins $partition cfg_*] $cells * 1]
    }
    lappend legs [list ahb_in forward [ports $ahb_in] $cells * 0]
    lappend legs [list ahb_out backward [ports $ahb_out] $cells * 1]
  }
  lpm_stage {
    lappend legs [list ring_in forward [ports ring_in*] $cells * 1]
    lappend legs [list ring_out backward [ports ring_out*] $cells * 1]
    lappend legs [list ret_in forward [ports ret_in*] $cells * 1]
    lappend legs [list ret_out backward [ports ret_out*] $cells * 1]
    lappend legs [list cfg forward [ports cfg_*] $cells * 0]
  }
  lpm_fe {
    lappend legs [list lane_out backward [ports lane_out*] $cells * 1]
    lappend legs [list ret_in forward [ports ret_in*] $cells * 1]
    lappend legs [list key_in forward [ports $key_in] $cells * 0]
    lappend legs [list key_out backward [ports $key_out] $cells * 1]
    lappend legs [list cfg forward [ports cfg_*] $cells * 0]
  }
  default {
    fail "no bus legs for $level"
  }
}

# MEASURE
set out [open $::env(BUS_OUT) w]
set die [$block getDieArea]
puts $out [join [list info database $::env(ODB)] \t]
puts $out [join [list info level $level] \t]
puts $out [join [list info routed $routed] \t]
puts $out [join [list info die "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"] \t]
if {$level eq "lpm_top"} {
  foreach name [list u_fe {*}$stages] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "lpm_top has no instance $name"
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set place [list $name [$master getName] [um $x] [um $y] [$inst getOrient] \
      [um [$master getWidth]] [um [$master getHeight]]]
    puts $out [join [list info instance $place] \t]
  }
}

proc write_leg {leg direction starts kinds pattern every} {
  set count 0
  foreach start $starts {
    set paths [expr {$direction eq "forward" ? [forward $start] : [backward $start]}]
    set reached 0
    foreach path $paths {
      lassign $path end nets repeaters
      set end_kind [kind $end]
      if {$end_kind ni $kinds || ![string match $pattern [name_of $end]]} {
        continue
      }
      incr reached
      lassign [centre $end] x y
      puts $::out [join [list path $leg [name_of $start] [kind $start] {*}[centre $start] \
        [name_of $end] $end_kind [master_of $end] $x $y \
        [expr {$repeaters eq "" ? "-" : [join $repeaters ,]}] [join [lmap net $nets {$net getName}] " "]] \t]
      foreach net $nets {
        dict set ::path_nets $net 1
      }
    }
    if {!$reached} {
      if {$every} {
        fail "$::level $leg: [name_of $start] reaches no $kinds matching $pattern"
      }
      puts $::out [join [list unused $leg [name_of $start]] \t]
    }
    incr count $reached
  }
  if {$count == 0} {
    fail "$::level $leg reaches nothing"
  }
  return $count
}

set path_nets {}
foreach leg $legs {
  lassign $leg name direction starts kinds pattern every
  write_leg $name $direction $starts $kinds $pattern $every
}

# The top's config stations are fed by the trunk registers: each station
# register's D pin is traced back to its driver.
if {$level eq "lpm_top"} {
  set stations {}
  foreach partition [list u_fe {*}$stages] {
    foreach start [block_pins $partition cfg_*] {
      foreach path [backward $start] {
        set end [lindex $path 0]
        if {[kind $end] eq "register"} {
          dict set stations [$end getInst] 1
        }
      }
    }
  }
  if {$stations eq ""} {
    fail "lpm_top: the config pins reach no station register"
  }
  set inputs {}
  foreach inst [dict keys $stations] {
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      fail "station register [$inst getName] has no D pin"
    }
    lappend inputs $data
  }
  write_leg config_trunk backward $inputs $cells * 1
}
foreach net [dict keys $path_nets] {
  set layers [lmap {layer length} [net_layers $net] {format %s=%.3f $layer $length}]
  set sinks [llength [lmap pin [$net getITerms] {expr {[$pin getIoType] eq "INPUT" ? $pin : [continue]}}]]
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  puts $out [join [list net [$net getName] [format %.3f [net_um $net]] $sinks [join $layers " "]] \t]
}
close $out
puts "bus_table: $level, [expr {[llength $legs] + ($level eq "lpm_top")}] legs,\
  lengths from [expr {$routed ? "routed wires" : "placed pins"}] -> $::env(BUS_OUT)"
