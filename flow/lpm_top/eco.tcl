# ECO CHANGE LIST OF THE TOP
# Release 1.1: variant t12 from release 1.0's t11 (flow/release.mk), on the
# stage's r4 and the front end's r5 (flow/lib/eco.rules.mk). Figures from
# the sign-off of t11 and the flat timing of run closure-2.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 0 "setup is +46.5 ps at SS in sign-off"
  eco::margin hold 0 "hold is +6.1 ps at FF in sign-off; the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit (Implementation review E4): four pins lie between 304 and 312 ps"
  eco::margin cap 0 "no pin is near its capacitance limit"

  # E3: scan_in[0] to trunk_cmd[34]/SI holds by +24.5 ps at FF in func in
  # the top's sign-off and by -3.3 ps in flat timing, which takes the clock
  # reference over every register (260.2 ps) where the top takes its own
  # (287.6 ps). A delay cell in front of the scan input; the path has
  # +134.1 ps of setup at SS in func.
  eco::delay_in_front {trunk_cmd[34]$_DFFE_PP_/SI} HB1xp67_ASAP7_75t_L eco_top_scan_in_0_hold \
    "E3: hold of scan_in[0] to trunk_cmd[34]/SI, -3.3 ps at FF in flat timing"

  # E4: the four pins over 304 ps of slew at SS, each at the end of a long
  # config-station wire: the drivers take the next size. _3570_'s path to
  # station_wdata[254]/D holds by +14.9 ps at FF, so INVx4 rather than more.
  eco::resize _3576_ INVx4_ASAP7_75t_R "E4: place766/A at 311.6 ps of slew on trunk_cmd[56] (53 fF)"
  eco::resize _3570_ INVx4_ASAP7_75t_R "E4: place777/A at 306.8 ps of slew on trunk_cmd[62]"
  eco::resize _3924_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[23] at 307.9 ps of slew on station_wdata[279]"
  eco::resize _3929_ INVx2_ASAP7_75t_R "E4: u_stage3/cfg_wdata[18] at 305.7 ps of slew on station_wdata[274]"
}
