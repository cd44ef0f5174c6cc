source [file join [file dirname [info script]] open_db.tcl]

# Cells, taps and macros over the core, as the specification counts
# utilisation. Fillers are left out.
set block [open_db_from_env utilization]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "utilization: $::env(ODB) has no core area"
}

array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } else {
    set kind cells
  }
  set area($kind) [expr {$area($kind) + [area_um2 $master]}]
  incr count($kind)
}
if {$count(cells) == 0} {
  error "utilization: $::env(ODB) has no standard cell"
}

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
puts [format "core_um2 %.1f (%.3f x %.3f um)" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
foreach kind {cells taps macros} {
  puts [format "%s %d, %.1f um2" $kind $count($kind) $area($kind)]
}
puts [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
