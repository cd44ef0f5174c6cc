source [file join [file dirname [info script]] open_db.tcl]

# Plain channels between the hardened partitions of a placed top, west to
# east, against the specification's limit of 12 um. Neighbours must not
# overlap and must share their lower and upper edges (one row, y-aligned).
set block [open_db_from_env channels]
set limit 12.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARTITIONS
# Instances of CLASS BLOCK masters, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "channels: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
if {[llength $partitions] < 2} {
  error "channels: [llength $partitions] partitions in $::env(ODB), at least 2 expected"
}
set partitions [lsort -real -index 1 $partitions]

# CHANNELS
set faults 0
set widest 0.0
puts [format "%-12s %-12s %10s  %s" west east width_um result]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lassign $west west_name - west_ly west_ux west_uy
  lassign $east east_name east_lx east_ly - east_uy
  set width [expr {$east_lx - $west_ux}]
  set widest [expr {max($widest, $width)}]
  set result ok
  if {$width < 0} {
    set result "partitions overlap"
  } elseif {$width > $limit + 1e-6} {
    set result "over $limit um"
  } elseif {abs($west_ly - $east_ly) > 1e-6 || abs($west_uy - $east_uy) > 1e-6} {
    set result "edges not aligned in y"
  }
  if {$result ne "ok"} {
    incr faults
  }
  puts [format "%-12s %-12s %10.3f  %s" $west_name $east_name $width $result]
}
puts [format "channel_widest_um %.3f" $widest]
if {$faults} {
  error "channels: $faults of [expr {[llength $partitions] - 1}] channels fail"
}
