# ECO CHANGE LIST OF THE TOP ON THE MENDED RTL
# Variant t14 from the plain t13 (flow/release.mk), on the stage's r4 and
# the front end's r5, whose GDS its merge takes. Figures from the flow's
# final report of t13 (run top-reset-1). The round makes no edit of its
# own: its repair at the margins below does the work.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 0 "setup is +47.5 ps at SS in the final report"
  eco::margin hold 0 "hold misses by 2.2 ps at FF from u_stage3's ring_out[11] into result lane 0's res_leaf[11] (and by 0.1 ps on one more bit); the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit (Implementation review E4), as in release 1.1's round"
  eco::margin cap 0 "no pin is near its capacitance limit"
}
