# PRE_CTS_TCL and POST_CTS_TCL: macro clock pins off the nets and clock
# wires on M5 before the tree, macros on the register tree, the SDC again
# and timing repair after it (flow/lib/clock.tcl).
source [file join $::env(PROJECT_ROOT) flow lib clock.tcl]
backend::clock_step
