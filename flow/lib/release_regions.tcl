# The register strips guide global placement only. The detailed placer keeps
# every other cell out of a region, repair buffers too, so the regions go
# once global placement is done; legalisation then moves the registers by a
# few microns at most. The port buffers lose their dont_touch, so that repair
# may size them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "release_regions: [$group getName], [llength [$group getInsts]] instances"
  foreach inst [$group getInsts] {
    $inst setDoNotTouch 0
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(input|output)\d+$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
