# ECO CHANGE LIST OF THE FRONT END, 1.25 GHZ GRADE
# Variant g125e from the grade's plain g125 (flow/release.mk). Each change
# names its cells as the routed database does, with the report that calls
# for it. Figures from the flow's final report of g125 (run g125-route-1).
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 12 "sign-off's worst setup at SS is to be at least +10 ps, as in release 1.1's round; the round times a changed net from its start wires or none, so it aims 2 ps further"
  eco::margin hold 0 "hold is +3.6 ps at FF in the final report; the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 0 "no pin is near the limit; a margin would repair pins that meet it"
  eco::margin cap 0 "as for slew"

  # Setup at SS misses by 38.4 ps at u_port1.cand_rec[103] and by 17.6 to
  # 29.8 ps at four more candidate-record bits of both ports. Each path
  # starts at a port's candidate select flop (_30858_ for port 1, _30860_
  # for port 0) and crosses its three-level buffer tree: place5989 drives
  # 124 loads (133.6 ps, 114 ps of slew) and place5990 48, place5967 82
  # (112.7 ps) and place5966 72 (94.4 ps). At global route the same paths
  # had +7.3 ps; the routed tree lost 46 ps. The tree's last two levels take
  # the next sizes.
  eco::resize place5989 BUFx16f_ASAP7_75t_L \
    "setup -38.4 ps at SS through place5989 (BUFx10, 124 loads, 133.6 ps), port 1's candidate select"
  eco::resize place5990 BUFx10_ASAP7_75t_L \
    "setup -38.4 ps at SS through place5990 (BUFx5, 48 loads, 88.5 ps), port 1's candidate select"
  eco::resize place5967 BUFx12f_ASAP7_75t_SL \
    "setup -27.6 ps at SS through place5967 (BUFx6f, 82 loads, 112.7 ps), port 0's candidate select"
  eco::resize place5966 BUFx10_ASAP7_75t_SL \
    "setup -27.6 ps at SS through place5966 (BUFx5, 72 loads, 94.4 ps), port 0's candidate select"

  # Each path ends in an AO21x1 that drives 8.6 to 11.2 fF of wire to its
  # register at 106 to 137 ps of slew.
  eco::resize _21971_ AO21x2_ASAP7_75t_R \
    "setup -38.4 ps at SS: _21971_ (AO21x1) drives 8.8 fF to u_port1.cand_rec[103] at 106 ps of slew"
  eco::resize _22088_ AO21x2_ASAP7_75t_R \
    "setup -29.8 ps at SS: _22088_ (AO21x1) drives 11.2 fF to u_port1.cand_rec[96] at 130 ps of slew"
  eco::resize _25318_ AO21x2_ASAP7_75t_R \
    "setup -27.6 ps at SS: _25318_ (AO21x1) drives 8.6 fF to u_port0.cand_rec[37] at 137 ps of slew"
}
