# ECO CHANGE LIST OF THE STAGE
# Release 1.1 keeps release 1.0's stage (r4): no change is listed, and no
# ECO variant of the stage is named in flow/release.mk. A round with this
# list repairs only at the margins below.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]

eco::round {
  eco::margin setup 0 "setup is +26.1 ps at SS in sign-off"
  eco::margin hold 0 "hold is +9.9 ps in sign-off; the round reads the extracted layout"
  eco::margin slew 0 "a margin would repair pins that meet the limit"
  eco::margin cap 0 "as for slew"
}
