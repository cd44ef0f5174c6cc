read_db /var/cache/aoudad/build/signoff/lpm_top/layout/final.odb
set block [ord::get_db_block]
set factor $::env(WIDEN)
set layers $::env(WIDEN_LAYERS)
set n 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set l [[$box getTechLayer] getName]
      if {$l ni $layers} continue
      lappend boxes [list $box $l [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach b $boxes {
      lassign $b box l x0 y0 x1 y1
      set w [expr {$x1-$x0}]; set h [expr {$y1-$y0}]
      if {$w < $h} { set c [expr {($x0+$x1)/2}]; set nw [expr {round($w*$factor/2)}]; set x0 [expr {$c-$nw}]; set x1 [expr {$c+$nw}] } else { set c [expr {($y0+$y1)/2}]; set nh [expr {round($h*$factor/2)}]; set y0 [expr {$c-$nh}]; set y1 [expr {$c+$nh}] }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $l] $x0 $y0 $x1 $y1 STRIPE
      incr n
    }
  }
}
puts "widened $n boxes on $layers by $factor"
write_db $::env(OUT_ODB)
