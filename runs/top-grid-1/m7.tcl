# add a second set of M7 pairs offset by SHIFT um, with vias to partition M6 pins and to M8 straps
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]; set m7 [$tech findLayer M7]; set m8 [$tech findLayer M8]
# via defs used by the grid
foreach net {VDD VSS} {
  set sw [lindex [[$block findNet $net] getSWires] 0]
  set swires($net) $sw
  foreach b [$sw getWires] {
    if {![$b isVia]} continue
    set v [$b getBlockVia]; if {$v eq "NULL"} { set v [$b getTechVia] }; if {$v eq "NULL"} continue
    set pair "[[$v getBottomLayer] getName][[$v getTopLayer] getName]"
    set ::viadef($net,$pair) $v
  }
}
puts [array names ::viadef]
# existing M7 and M8 straps, and partition M6 pin shapes
foreach net {VDD VSS} { set m7s($net) {}; set m8s($net) {}; set m6s($net) {}
  foreach sw [[$block findNet $net] getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    set l [[$b getTechLayer] getName]
    if {$l eq "M7"} { lappend m7s($net) [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
    if {$l eq "M8"} { lappend m8s($net) [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
  } }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts "[$inst getName] [$inst getOrient] [$inst getOrigin]"
  foreach net {VDD VSS} {
    set mt [[$inst getMaster] findMTerm $net]
    foreach mp [$mt getMPins] { foreach g [$mp getGeometry] {
      if {[[$g getTechLayer] getName] ne "M6"} continue
      lassign [$inst getOrigin] ox oy
      set W [[$inst getMaster] getWidth]; set H [[$inst getMaster] getHeight]
      set o [$inst getOrient]
      set xa [$g xMin]; set xb [$g xMax]; set ya [$g yMin]; set yb [$g yMax]
      if {$o eq "MY" || $o eq "R180"} { set t1 [expr {$W-$xb}]; set xb [expr {$W-$xa}]; set xa $t1 }
      if {$o eq "MX" || $o eq "R180"} { set t1 [expr {$H-$yb}]; set yb [expr {$H-$ya}]; set ya $t1 }
      lappend m6s($net) [list [expr {$ox+$xa}] [expr {$oy+$ya}] [expr {$ox+$xb}] [expr {$oy+$yb}]]
    } }
  }
}
set added 0; set v67 0; set v78 0
foreach shiftum $::env(SHIFT) {
set shift [expr {round($shiftum*$dbu)}]
foreach net {VDD VSS} {
  foreach s $m7s($net) {
    lassign $s x0 y0 x1 y1
    set nx0 [expr {$x0+$shift}]; set nx1 [expr {$x1+$shift}]
    set cx [expr {($nx0+$nx1)/2}]
    set a {}; set b {}
    foreach p $m6s($net) { lassign $p a0 b0 a1 b1
      if {$cx > $a0 && $cx < $a1 && $b1 > $y0 && $b0 < $y1} { lappend a [expr {($b0+$b1)/2}] } }
    foreach p $m8s($net) { lassign $p a0 b0 a1 b1
      if {$cx > $a0 && $cx < $a1 && $b1 > $y0 && $b0 < $y1} { lappend b [expr {($b0+$b1)/2}] } }
    if {![llength $a] || ![llength $b]} continue
    odb::dbSBox_create $swires($net) $m7 $nx0 $y0 $nx1 $y1 STRIPE
    incr added
    foreach y $a { odb::dbSBox_create $swires($net) $::viadef($net,M6M7) $cx $y STRIPE; incr v67 }
    foreach y $b { odb::dbSBox_create $swires($net) $::viadef($net,M7M8) $cx $y STRIPE; incr v78 }
  }
}
}
puts "added $added M7 straps, $v67 M6-M7 vias, $v78 M7-M8 vias"
write_db $::env(OUT_ODB)
