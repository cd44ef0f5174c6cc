# ECO ROUTE PASS
# One pass of an ECO round's detailed route and fill, in a session of its
# own from the round's eco_2_place.odb (flow/lib/eco.tcl, eco::route); run
# by flow/lib/eco.rules.mk once for each pass that the last one asked for.
source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]
eco::route
