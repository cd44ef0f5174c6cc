# POST_GLOBAL_PLACE_TCL: one chain a clock domain, stitched by placement.
# The partitions' pins are placed in the floorplan, so the global placement
# without pins is skipped and the cells have places only after this step's
# global placement.
source [file join [file dirname [info script]] scan.tcl]

# name, clock, scan_in, scan_out
if {$::env(DESIGN_NAME) eq "lpm_top"} {
  set chains {
    {core   clk  scan_in[0] scan_out[0]}
    {fabric hclk scan_in[1] scan_out[1]}
  }
} else {
  set chains {
    {core clk scan_in scan_out}
  }
}
scan::stitch_chains $chains $::env(REPORTS_DIR)
