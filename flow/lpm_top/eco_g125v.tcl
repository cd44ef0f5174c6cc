# ECO CHANGE LIST OF THE TOP, 1.25 GHZ GRADE: THE FABRIC RESET AT
# AHB_HREADYOUT
# Variant g125v from g125u (flow/release.mk), on the stage's g125 and the
# front end's g125e, whose GDS its merge takes. A functional round, as t15
# at grade g1125 (flow/lpm_top/eco_t15.tcl): release_wait takes the port's
# hresetn, so that ahb_hreadyout is high at every hclk edge while hresetn
# is low, from power-up on (Top level, AHB slave).
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  # MARGINS
  # As g125u's round: g125u holds setup by +17.8 ps and hold by +0.5 ps in
  # sign-off, and its worst slew is 291.8 ps (run top-reset-1)
  eco::margin setup 5 "as g125u's round: 5 ps inside at SS"
  eco::margin hold 0 "the round reads the extracted layout, so it repairs to the constraints' own uncertainty"
  eco::margin slew 5 "the worst slew is to be at least 5% under the 320 ps limit"
  eco::margin cap 0 "no pin is near its capacitance limit"

  # address_taken's path to ahb_hreadyout holds setup by about 890 ps at SS
  # and hold by 48.7 ps at FF in flat timing (g125t, run top-reset-1)
  eco::qualify_register {u_ahb.address_taken$_DFF_P_} hresetn \
    INVx1_ASAP7_75t_R OR2x2_ASAP7_75t_R eco_top_release_wait \
    "ahb_hreadyout high at every hclk edge while hresetn is low: release_wait takes the port's reset"
}
