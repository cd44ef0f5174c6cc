# POST_GLOBAL_PLACE_TCL of the partitions: the register strips go, then the
# scan chains are stitched by the places that global placement gave.
source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] scan_stitch_hook.tcl]
