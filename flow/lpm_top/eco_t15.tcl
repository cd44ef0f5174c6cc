# ECO CHANGE LIST OF THE TOP: THE FABRIC RESET AT AHB_HREADYOUT
# Variant t15 from t14 (flow/release.mk), on the stage's r4 and the front
# end's r5, whose GDS its merge takes. A functional round: the current RTL
# gives release_wait as address_taken && hresetn_port && !hresetn, so that
# ahb_hreadyout is high at every hclk edge while the port's hresetn is low,
# from power-up on (Top level, AHB slave). address_taken stays a register
# without reset; the round's synthesis of the current RTL is the netlist
# that sign-off's equivalence compares with (flow/lib/eco.rules.mk).
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  # As t14's round: t14 holds setup by +47.5 ps and hold by +1.1 ps in
  # sign-off, and its worst slew is 300.5 ps (run top-reset-2)
  eco::margin setup 0 "setup is +47.5 ps at SS in t14's sign-off"
  eco::margin hold 0 "the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit (Implementation review E4)"
  eco::margin cap 0 "no pin is near its capacitance limit"

  # address_taken's loads other than its scan chain read it qualified by
  # the port's hresetn. Its path to ahb_hreadyout holds setup by about
  # 890 ps at SS and hold by 47.7 ps at FF in flat timing (t13, run
  # top-reset-1); the path from hresetn is bounded by one hclk period.
  eco::qualify_register {u_ahb.address_taken$_DFF_P_} hresetn \
    INVx1_ASAP7_75t_R OR2x2_ASAP7_75t_R eco_top_release_wait \
    "ahb_hreadyout high at every hclk edge while hresetn is low: release_wait takes the port's reset"
}
