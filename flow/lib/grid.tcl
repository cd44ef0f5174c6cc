# STRAPS OF THE PARTITION GRID
# Offsets count from the core's lower left corner. Each strap is a VDD and VSS
# pair, VSS placed width + spacing after VDD. The pin planner reads the same
# numbers, so that no signal pin lands on a strap's track.
array set ::partition_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# The front end's own drop adds to the top's at its supply pins, and at the
# 1.25 GHz grade their sum came to about 3.1% with this grid. Its M5 pairs
# there stand at half the pitch, so that no row rail runs more than 1.35 um
# to an M5 via.
if {$::env(DESIGN_NAME) eq "lpm_fe" && [info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "g125"} {
  dict set ::partition_straps(M5) pitch 2.7
}

# Strap arguments of add_pdn_stripe for one layer
proc strap_args {layer} {
  set strap $::partition_straps($layer)
  return [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
}

# Bands {low high} in um across the straps of a layer, widened by clearance,
# from start (the core edge the offsets count from) to end
proc strap_bands {layer start end clearance} {
  set strap $::partition_straps($layer)
  set width [dict get $strap width]
  set pair [expr {2 * $width + [dict get $strap spacing]}]
  set bands {}
  for {set low [expr {$start + [dict get $strap offset]}]} {$low < $end} \
    {set low [expr {$low + [dict get $strap pitch]}]} {
    lappend bands [list [expr {$low - $clearance}] [expr {$low + $pair + $clearance}]]
  }
  return $bands
}
