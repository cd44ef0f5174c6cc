# ECO CHANGE LIST OF THE FRONT END
# Release 1.1: variant r5 from release 1.0's r4 (flow/release.mk). Each
# change names its cells as the routed database does, with the report that
# calls for it. Figures from the sign-off of r4 in run closure-2.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  eco::margin setup 12 "sign-off's worst setup at SS is to be at least +10 ps (Implementation review E4); the round times a changed net from its start wires or none, so it aims 2 ps further"
  eco::margin hold 0 "hold is +5.3 ps at FF in sign-off; the round reads the extracted layout, so it repairs to the constraints' own uncertainty (a 15 ps margin gave 275 hold buffers in stage-eco-1)"
  eco::margin slew 0 "no pin is near the limit (worst slack well above 5%); a margin would repair pins that meet it"
  eco::margin cap 0 "as for slew"

  # E4: the clock-gating check at _30848_/ENA (ICGx1), +2.7 ps at SS. Its
  # enable comes from _17114_ (OR3x1, 20 loads, 228 ps of slew) through
  # place4748 (BUFx5, 65 loads) and place4747 (BUFx3, 28 loads) to _17116_
  # (AND3x1) and _17117_; the gate sits about 128 ps earlier in the tree
  # than the start flop. _17116_'s input leaves the two-level tree for a
  # buffer of its own on _17114_'s net, and _17114_ takes the next size.
  eco::split_off {_17116_/C} BUFx4f_ASAP7_75t_SL eco_fe_select_any_1 \
    "E4: the enable of clock gate _30848_ leaves the 65- and 28-load buffer tree of _17114_ (+2.7 ps at SS)"
  eco::resize _17114_ OR3x2_ASAP7_75t_SL \
    "E4: _17114_ drives 20 loads at 228 ps of slew, and one more with the split-off buffer"

  # The next endpoints at SS, +8.0 to +12.1 ps: u_port0.cand_rec[146], [53]
  # and [58] from _30860_ through three BUFx5 in series (place6001, 67
  # loads; place6000, 65 loads and 153 ps; place5998, 73 loads and 127 ps).
  eco::resize place6000 BUFx10_ASAP7_75t_L \
    "setup +8.0 ps at SS through place6000 (BUFx5, 65 loads, 153 ps)"
  eco::resize place5998 BUFx10_ASAP7_75t_L \
    "setup +8.0 ps at SS through place5998 (BUFx5, 73 loads, 127 ps)"
}
