source [file join [file dirname [info script]] open_db.tcl]

# Distance of the boundary registers from the edge of their port. From each
# port that matches EDGE_PORTS (glob patterns), the trace follows the nets
# through combinational cells, at most EDGE_DEPTH of them, to the first
# registers or clock gates. Each register must lie within EDGE_LIMIT_UM of
# the edge. A register that captures one port and drives another (a
# feedthrough) is held to the edge of the port that it drives, and its
# distance from the other edge is printed apart.
set block [open_db_from_env edge_registers]
set patterns [expr {[info exists ::env(EDGE_PORTS)] ? $::env(EDGE_PORTS) : {ring_* ret_* lane_out* key*}}]
set limit [expr {[info exists ::env(EDGE_LIMIT_UM)] ? $::env(EDGE_LIMIT_UM) : 15.0}]
set depth [expr {[info exists ::env(EDGE_DEPTH)] ? $::env(EDGE_DEPTH) : 3}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $side
      set nearest $gap
    }
  }
  return $best
}

proc edge_distance {inst side} {
  global die dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    west  { set d [expr {$x - [$die xMin]}] }
    east  { set d [expr {[$die xMax] - $x}] }
    south { set d [expr {$y - [$die yMin]}] }
    north { set d [expr {[$die yMax] - $y}] }
  }
  return [expr {$d / $dbu}]
}

proc signal_terms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $io && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock gates follow their registers and the clock tree, so they are listed
# but not judged
proc is_clock_gate {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [string match GCLK* [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Registers reached from a net, forwards (loads) or backwards (drivers)
proc trace {net forward levels} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set io [[$iterm getMTerm] getIoType]
    if {$forward && $io ne "INPUT" || !$forward && $io ne "OUTPUT"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
    } elseif {$levels > 0} {
      foreach next [signal_terms $inst [expr {$forward ? "OUTPUT" : "INPUT"}]] {
        set found [dict merge $found [trace [$next getNet] $forward [expr {$levels - 1}]]]
      }
    }
  }
  return $found
}

# REGISTERS OF EACH PORT
# captured: register -> {side of its input port}; launched: register -> side
set ports 0
set unregistered {}
set captured [dict create]
set launched [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set match 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr ports
  set side [port_side $bterm]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [trace $net 1 $depth]
    dict for {register inst} $registers {
      dict set captured $register [list $side $inst $name]
    }
  } else {
    set registers [trace $net 0 $depth]
    dict for {register inst} $registers {
      dict set launched $register [list $side $inst $name]
    }
  }
  if {![dict size $registers] && [llength [$net getITerms]]} {
    lappend unregistered $name
  }
}
if {$ports == 0} {
  error "edge_registers: no port matches $patterns"
}
if {![dict size $captured] && ![dict size $launched]} {
  error "edge_registers: no register found behind $ports ports"
}

# DISTANCES
# worst(side) is {distance register port} for each edge
set beyond {}
set feedthrough_worst 0.0
set feedthroughs 0
set gates 0
set gate_worst 0.0
foreach table [list $launched $captured] kind {drives captures} {
  dict for {register entry} $table {
    lassign $entry side inst port
    if {[is_clock_gate $inst]} {
      incr gates
      set gate_worst [expr {max($gate_worst, [edge_distance $inst $side])}]
      continue
    }
    if {$kind eq "captures" && [dict exists $launched $register]} {
      incr feedthroughs
      set feedthrough_worst [expr {max($feedthrough_worst, [edge_distance $inst $side])}]
      continue
    }
    set distance [edge_distance $inst $side]
    set key "$kind $side"
    if {![info exists worst($key)] || $distance > [lindex $worst($key) 0]} {
      set worst($key) [list $distance $register $port]
    }
    incr registers_on($key)
    if {$distance > $limit} {
      lappend beyond [format "%s %.1f um from the %s edge (%s)" $register $distance $side $port]
    }
  }
}

set overall 0.0
foreach key [lsort [array names worst]] {
  lassign $worst($key) distance register port
  set overall [expr {max($overall, $distance)}]
  puts [format "%-14s %5d registers, farthest %5.1f um: %s (%s)" $key $registers_on($key) \
    $distance $register $port]
}
if {$feedthroughs} {
  puts [format "feedthrough    %5d registers, judged at the edge they drive; up to %.1f um from the edge they capture" \
    $feedthroughs $feedthrough_worst]
}
if {$gates} {
  puts [format "clock gates    %5d, not judged; up to %.1f um from the edge of their enable's port" \
    $gates $gate_worst]
}
puts [format "edge_register_worst_um %.1f" $overall]
puts "edge_registers_beyond_limit [llength $beyond]"
foreach line [lrange $beyond 0 19] {
  puts "  $line"
}
if {[llength $unregistered]} {
  puts "ports with no register within $depth cells: [llength $unregistered] ([lrange $unregistered 0 4])"
}
if {[llength $beyond] || [llength $unregistered]} {
  error "edge_registers: [llength $beyond] registers beyond $limit um, [llength $unregistered] ports unregistered"
}
