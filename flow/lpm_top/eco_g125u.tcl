# ECO CHANGE LIST OF THE TOP, 1.25 GHZ GRADE, ON THE MENDED RTL
# Variant g125u from the grade's plain g125t (flow/release.mk), on the
# stage's g125 and the front end's g125e, whose GDS its merge takes.
# Figures from the flow's report of g125t (run top-reset-1).
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 5 "the key inputs' paths are mended by the clock below; the round aims 5 ps inside elsewhere"
  eco::margin hold 0 "the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit, as in release 1.1's round"
  eco::margin cap 0 "no pin is near its capacitance limit"

  # Setup at SS misses by 17.2 ps from key0_vld into u_fe in g125t's final
  # report (-41.2 ps after global route), as in the grade's earlier top
  # (flow/lpm_top/eco_g125.tcl): the key ports' 400 ps count from the
  # register nearest the clk mean, which the front end's registers reach
  # before it, and the key ports' buffers take the rest. Two tree buffers
  # at u_fe/clk, about 15 ps each at SS, move the front end's registers
  # later; the hops into the front end gain setup and lose as much hold,
  # which the round's hold repair and flat timing check hop by hop. Hold
  # misses by 7.0 ps at FF into u_queue.u_write_pointer_sync.meta[3] and by
  # 1.6 ps into station_vld[2]; the round's repair takes them.
  eco::delay_in_front {u_fe/clk} BUFx12f_ASAP7_75t_L eco_top_fe_clock_1 \
    "setup -17.2 ps at SS from key0_vld into u_fe, whose registers arrive before the key ports' reference"
  eco::delay_in_front {u_fe/clk} BUFx12f_ASAP7_75t_L eco_top_fe_clock_2 \
    "setup -17.2 ps at SS from key0_vld into u_fe, the second buffer of two"
}
