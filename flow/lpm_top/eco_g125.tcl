# ECO CHANGE LIST OF THE TOP, 1.25 GHZ GRADE
# Variant g125e from the grade's plain g125 (flow/release.mk), on the
# stage's g125 and the front end's g125e (flow/lib/eco.rules.mk), whose GDS
# its merge takes. Figures from the flow's final report of g125 (run
# g125-route-1).
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 5 "the key inputs' paths are mended by the clock below; the round aims 5 ps inside elsewhere"
  eco::margin hold 0 "hold is +0.9 ps at FF in the final report; the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit, as in release 1.1's round"
  eco::margin cap 0 "no pin is near its capacitance limit"

  # Setup at SS misses by 29.9 ps from key0_vld into u_fe, and by 5.9 and
  # 4.4 ps from key1_key[66] and key1_vld. The key ports' 400 ps count from
  # the mean of the top's own clk registers (467.3 ps at SS), while the
  # front end's registers arrive 22 ps before it (clock pin 199.3 ps and 246
  # ps of insertion after the tree's repair), so the front end's inputs lose
  # that much against its own budget, and the key ports' buffers take 18 ps
  # more. Three tree buffers at u_fe/clk, about 15 ps each at SS, bring its
  # registers just past the top's mean. The hops into the front end
  # (ret_in, cfg, scan) gain setup and lose as much hold, which flat timing
  # checks hop by hop. (A first form with two buffers put them at the
  # partition's centre, which legalisation moved 75 um away: +113 ps at FF
  # and key0_vld's hold at -35.3 ps.)
  eco::delay_in_front {u_fe/clk} BUFx12f_ASAP7_75t_L eco_top_fe_clock_1 \
    "setup -29.9 ps at SS from key0_vld into u_fe, whose registers arrive 22 ps before the top's mean"
  eco::delay_in_front {u_fe/clk} BUFx12f_ASAP7_75t_L eco_top_fe_clock_2 \
    "setup -29.9 ps at SS from key0_vld into u_fe, the second buffer of three"
  eco::delay_in_front {u_fe/clk} BUFx12f_ASAP7_75t_L eco_top_fe_clock_3 \
    "setup -29.9 ps at SS from key0_vld into u_fe, the third buffer of three"

  # Port registers: lane 0's result registers arrive 30 to 41.1 ps before
  # the clk mean at SS (sign-off's bound is 40 ps), all 28 behind clock gate
  # _4681_, whose clock input gets one tree buffer in front.
  eco::delay_in_front {_4681_/CLK} BUFx12f_ASAP7_75t_L eco_top_result0_clock \
    "port registers of result lane 0, 30 to 41.1 ps before the clk mean at SS behind clock gate _4681_"

  # Slew: sign-off of g125e (run g125-route-1) read its worst at _3936_/Y,
  # 311.9 ps at SS, 2.5% under 320 where the round aims 5%; sign-off judges
  # the top's own cell pins only. Timed at the top with the partitions'
  # views on sign-off's SS extraction, the net goes on to stage 3's
  # config input u_stage3/cfg_wdata[11] at 320.9 ps, over 320. Each INVx1
  # that drives stage 3's write data from the south strip (the longest
  # config wires, as in release 1.1's round) with more than 300 ps at
  # the partition's pin is sized up; the round's own repair reads the
  # top's cell pins only.
  eco::resize _3936_ INVx2_ASAP7_75t_R "slew: u_stage3/cfg_wdata[11] at 320.9 ps, _3936_/Y 311.9 ps at SS (station_wdata[267])"
  eco::resize _3930_ INVx2_ASAP7_75t_R "slew: u_stage3/cfg_wdata[17] at 308.1 ps, _3930_/Y 304.8 ps at SS (station_wdata[273])"
  eco::resize _3935_ INVx2_ASAP7_75t_R "slew: u_stage3/cfg_wdata[12] at 301.4 ps at SS (station_wdata[268])"
  eco::resize _3924_ INVx2_ASAP7_75t_R "slew: u_stage3/cfg_wdata[23] at 300.7 ps at SS (station_wdata[279])"
  eco::resize _3928_ INVx2_ASAP7_75t_R "slew: u_stage3/cfg_wdata[19] at 300.2 ps at SS (station_wdata[275])"
}
