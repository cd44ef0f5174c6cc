source [file join $::env(PROJECT_ROOT) flow lib eco.tcl]
eco::round
