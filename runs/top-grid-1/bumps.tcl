# sources for a bump array on ODB's M9 straps: PITCH_X PITCH_Y PAD -> $OUT_SRC (Tcl file setting ::so::sources for NET)
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {v} { return [expr {double($v)/$::dbu}] }
set pad $::env(PAD); set px $::env(PITCH_X); set py $::env(PITCH_Y)
set die [$block getDieArea]
set dlx [um [$die xMin]]; set dly [um [$die yMin]]; set dux [um [$die xMax]]; set duy [um [$die yMax]]
set columns [expr {int(floor(($dux-$dlx-$pad)/$px))+1}]
set rows [expr {int(floor(($duy-$dly-$pad)/$py))+1}]
set fx [expr {($dlx+$dux-($columns-1)*$px)/2}]
set fy [expr {($dly+$duy-($rows-1)*$py)/2}]
foreach net {VDD VSS} {
  set straps {}
  foreach sw [[$block findNet $net] getSWires] { foreach b [$sw getWires] {
    if {![$b isVia] && [[$b getTechLayer] getName] eq "M9"} { lappend straps [list [expr {([um [$b xMin]]+[um [$b xMax]])/2}] [um [$b yMin]] [um [$b yMax]] [um [$b getDX]]] }
  } }
  set pts {}
  for {set r 0} {$r < $rows} {incr r} { for {set c 0} {$c < $columns} {incr c} {
    if {(($r+$c)%2==0) != ($net eq "VDD")} continue
    set x [expr {$fx+$c*$px}]; set y [expr {$fy+$r*$py}]
    foreach s $straps { lassign $s cx lo hi w
      if {abs($cx-$x) > ($pad-$w)/2 + 0.001 && abs($cx-$x) > $pad/2} continue
      if {abs($cx-$x) > $pad/2} continue
      foreach dy {-6.0 0.0 6.0} { set yy [expr {$y+$dy}]
        set hw [expr {min($w,1.6)/2}]
        lappend pts [list M9 [list [expr {round(($cx-$hw)*$dbu)}] [expr {round(($yy-0.8)*$dbu)}] [expr {round(($cx+$hw)*$dbu)}] [expr {round(($yy+0.8)*$dbu)}]]] }
    } } }
  set f [open $::env(OUT_SRC).$net.tcl w]; puts $f "set ::so::sources [list $pts]"; close $f
  puts "$net: [llength $pts] source boxes, $columns x $rows array"
}
