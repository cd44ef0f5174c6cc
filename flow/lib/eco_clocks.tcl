# ECO CLOCK FIGURES
# The round's clock means and port-register window on its own final layout,
# appended to its record (flow/lib/eco.tcl, eco::record_clocks); run by
# flow/lib/eco.rules.mk after the final report.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]
eco::record_clocks
