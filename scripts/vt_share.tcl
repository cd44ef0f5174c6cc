source [file join [file dirname [info script]] open_db.tcl]

# Threshold mix of the logic cells of one level: taps, fillers and macros
# are left out. With SLVT_LIMIT_PCT set, a larger SLVT share fails.
set block [open_db_from_env vt_share]
array set count {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  switch -regexp -matchvar match -- [$master getName] {
    {_ASAP7_75t_L$}  { incr count(LVT) }
    {_ASAP7_75t_R$}  { incr count(RVT) }
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    default          { lappend unknown [$master getName] }
  }
}
if {[llength $unknown]} {
  error "vt_share: no threshold in the names of [llength $unknown] cells: [lsort -unique $unknown]"
}
set total [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$total == 0} {
  error "vt_share: $::env(ODB) has no logic cell"
}
puts "logic_cells $total"
foreach vt {LVT RVT SLVT} {
  puts [format "%s %d, %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
set share [expr {100.0 * $count(SLVT) / $total}]
puts [format "slvt_pct %.1f" $share]
if {[info exists ::env(SLVT_LIMIT_PCT)] && $share > $::env(SLVT_LIMIT_PCT)} {
  error "vt_share: SLVT share [format %.1f $share]% is over $::env(SLVT_LIMIT_PCT)%"
}
