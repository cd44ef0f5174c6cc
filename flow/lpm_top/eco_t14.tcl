# ECO CHANGE LIST OF THE TOP ON THE MENDED RTL
# Variant t14 from the plain t13 (flow/release.mk), on the stage's r4 and
# the front end's r5, whose GDS its merge takes. Figures from the flow's
# final report of t13 (run top-reset-1), and from t14's first round's
# sign-off and flat timing (run top-reset-1) for the edits below.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 0 "setup is +47.5 ps at SS in the final report"
  eco::margin hold 0 "hold misses by 2.2 ps at FF from u_stage3's ring_out[11] into result lane 0's res_leaf[11] (and by 0.1 ps on one more bit); the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit (Implementation review E4), as in release 1.1's round"
  eco::margin cap 0 "no pin is near its capacitance limit"

  # E3: scan_in[0] to trunk_cmd[67]/SI holds by +18.7 ps at FF in func in
  # the top's sign-off and by -0.8 ps in flat timing, which takes the clock
  # reference over every register where the top takes its own. A delay
  # cell in front of the scan input, as release 1.1's round put in front of
  # trunk_cmd[34]; the path has +136.0 ps of setup at SS in func.
  eco::delay_in_front {trunk_cmd[67]$_DFFE_PP_/SI} HB1xp67_ASAP7_75t_L eco_top_scan_in_0_hold \
    "E3: hold of scan_in[0] to trunk_cmd[67]/SI, -0.8 ps at FF in flat timing"

  # E4: stage 3's write-data pins nearest the 320 ps limit at SS, each at
  # the end of a long config-station wire with one load; the repair at 5%
  # did not take them. The drivers take the next size, as release 1.1's
  # round sized _3924_ and _3929_; these paths hold by 167.8 ps or more at
  # FF, and the two sized in the round's first build by 153.2 ps. _3805_
  # went from 266 to 322.8 ps at its pin in that build (sign-off of t14 in
  # run top-reset-2), when the routes beside its wire changed; _3797_ and
  # _3781_, within 15 ps of E4's 304 ps, take the next size with it so that
  # the next route leaves them room.
  eco::resize _3786_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[38] at 313.5 ps of slew on station_wdata[294] (_3786_/Y 310.8 ps)"
  eco::resize _3807_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[17] at 304.7 ps of slew on station_wdata[273]"
  eco::resize _3805_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[19] at 322.8 ps of slew on station_wdata[275] in this round's first build"
  eco::resize _3797_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[27] at 293.3 ps of slew on station_wdata[283]"
  eco::resize _3781_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[43] at 290.2 ps of slew on station_wdata[299]"
}
