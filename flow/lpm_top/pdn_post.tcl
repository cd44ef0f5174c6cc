source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]

# CHANNELS AND MARGINS
# No M6 strap may come closer than the M6 spacing to a partition's M6 signal
# pin, since the return wires leave those pins straight on M6. In the
# channels, which hold no cells to feed, every M6 strap goes; in the margins
# only those too close to a pin. Their vias go with them. M5 and M7 straps
# cross at right angles to the ring and return wires and stay.
set block [ord::get_db_block]
set spacing [to_um [[[ord::get_db_tech] findLayer M6] getSpacing]]
set partitions {}
set pin_bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend partitions [box_um [$inst getBBox]]
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend pin_bands [list [to_um [expr {[$shape yMin] + $origin_y}]] \
            [to_um [expr {[$shape yMax] + $origin_y}]]]
        }
      }
    }
  }
}
set partitions [lsort -real -index 0 $partitions]
set row_ly [lindex $partitions 0 1]
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channels [list [lindex $west 2] [lindex $east 0]]
}

proc in_channel {box channels} {
  foreach channel $channels {
    if {[lindex $box 0] >= [lindex $channel 0] && [lindex $box 2] <= [lindex $channel 1]} {
      return 1
    }
  }
  return 0
}

proc near_pin {box pin_bands spacing} {
  foreach band $pin_bands {
    if {[lindex $box 1] < [lindex $band 1] + $spacing && [lindex $box 3] > [lindex $band 0] - $spacing} {
      return 1
    }
  }
  return 0
}

set removed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set area [box_um $box]
      if {[lindex $area 1] < $row_ly} {
        continue
      }
      if {[in_channel $area $channels] || [near_pin $area $pin_bands $spacing]} {
        lappend removed $area
        odb::dbSBox_destroy $box
      }
    }
  }
}
set vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
      lassign [box_um $box] via_lx via_ly via_ux via_uy
      foreach area $removed {
        lassign $area lx ly ux uy
        if {$via_lx >= $lx && $via_ux <= $ux && $via_ly >= $ly && $via_uy <= $uy} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}
puts "pdn: [llength $removed] M6 straps and $vias vias taken out beside partition pins"

# BUMP ARRAY
# 16 um pads at 27 um by 37.8 um, centred on the die, VDD and VSS in a
# checkerboard with VDD at the south-west corner. A rail's nearest bumps are
# then 46 um apart and each bump feeds about 2,000 um2. The 1.25 GHz grade
# draws about 11% more current and takes rows 18.9 um apart (nearest bumps
# of a rail 33 um apart, about 1,150 um2 a bump).
set pad 16.0
set pitch_x 27.0
set pitch_y [dict get {g1125 37.8 g125 18.9} $::env(SPEED_GRADE)]
lassign [die_box] die_lx die_ly die_ux die_uy
set columns [expr {int(floor(($die_ux - $die_lx - $pad) / $pitch_x)) + 1}]
set rows [expr {int(floor(($die_uy - $die_ly - $pad) / $pitch_y)) + 1}]
set first_x [expr {($die_lx + $die_ux - ($columns - 1) * $pitch_x) / 2}]
set first_y [expr {($die_ly + $die_uy - ($rows - 1) * $pitch_y) / 2}]

# M9 STRAPS
# Centre lines of each rail's M9 straps, from the grid as built
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}] \
          [to_um [$box yMin]] [to_um [$box yMax]] [to_um [$box getDX]]]
      }
    }
  }
  if {![llength $straps($net)]} {
    error "bumps: $net has no M9 strap"
  }
}

# Every pad must lie on the straps, which end short of the die's edges: a
# row that leaves them goes, and the array is centred again.
set low [tcl::mathfunc::min {*}[lmap strap [concat $straps(VDD) $straps(VSS)] {lindex $strap 1}]]
set high [tcl::mathfunc::max {*}[lmap strap [concat $straps(VDD) $straps(VSS)] {lindex $strap 2}]]
while {$rows > 1 && ($first_y - $pad / 2 < $low || $first_y + ($rows - 1) * $pitch_y + $pad / 2 > $high)} {
  incr rows -1
  set first_y [expr {($die_ly + $die_uy - ($rows - 1) * $pitch_y) / 2}]
}

# SOURCES
# Each bump feeds its rail's M9 straps under the pad, at three points along
# each strap, so that the pad's width counts in the drop.
set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {(($row + $column) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set x [expr {$first_x + $column * $pitch_x}]
      set y [expr {$first_y + $row * $pitch_y}]
      set fed 0
      foreach strap $straps($net) {
        lassign $strap centre low high width
        if {abs($centre - $x) > ($pad - $width) / 2 || $low > $y - $pad / 2 || $high < $y + $pad / 2} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
        }
        incr fed
      }
      if {!$fed} {
        error "bumps: the $net bump at $x $y covers no M9 strap of its rail"
      }
      incr bumps
    }
  }
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts [format "bumps: %s %d bumps, %d source points" $net $bumps [llength $points]]
}
close $file
puts [format "bumps: %d x %d array from %.3f %.3f at %.1f by %.1f um, pad %.1f um" \
  $columns $rows $first_x $first_y $pitch_x $pitch_y $pad]
