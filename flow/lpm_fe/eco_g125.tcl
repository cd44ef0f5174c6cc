# ECO CHANGE LIST OF THE FRONT END, 1.25 GHZ GRADE
# Variant g125e from the grade's plain g125 (flow/release.mk). Each change
# names its cells as the routed database does, with the report that calls
# for it. Figures from the flow's final report of g125 (run g125-route-1).
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 12 "sign-off's worst setup at SS is to be at least +10 ps, as in release 1.1's round; the round times a changed net from its start wires or none, so it aims 2 ps further"
  eco::margin hold 0 "hold is +3.6 ps at FF in the final report; the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 0 "the start's 25 pins over their limit are repaired to the limit; a margin would repair pins that meet it"
  eco::margin cap 0 "as for slew"

  # Setup at SS misses by 38.4 ps at u_port1.cand_rec[103] and by 17.6 to
  # 29.8 ps at four more candidate-record bits of both ports (+7.3 ps at
  # global route). Each path starts at a port's candidate select flop,
  # _30858_ (port 1) and _30860_ (port 0), whose clocks arrive at 307.8 and
  # 302.4 ps at SS, against 261 to 263 ps at the records' registers and a
  # mean of 286.2 ps: the select launches 40 to 45 ps late into a
  # three-level buffer tree of about 200 loads. A first round that sized
  # the trees up (g125e, first form) came out at -25.6 ps once routed, the
  # repair's new buffers at the far loads reading 38 ps better unextracted.
  # The selects' own inputs have +170.9 and +195.2 ps of setup, so each
  # select flop moves onto the ungated leaf clknet_leaf_28_clk, whose
  # registers arrive at 236.3 ps, 14 to 23 um away. Their shift paths into
  # u_port0.slot_q[1][3] and u_port1.read_ptr_q[0] (+27.0 and +15.9 ps of
  # hold) then lose up to 70 ps, which the hold repair makes up.
  eco::move_clock_pin {_30860_/CLK} clknet_leaf_28_clk \
    "setup -27.6 ps at SS from port 0's candidate select _30860_, clocked 41 ps after its records' registers"
  eco::move_clock_pin {_30858_/CLK} clknet_leaf_28_clk \
    "setup -38.4 ps at SS from port 1's candidate select _30858_, clocked 45 ps after its records' registers"
}
