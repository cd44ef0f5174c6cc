# Diagnostic of run g1125-handoff-1, not a check: run record-1.1's
# flat_scan_in.tcl with top t14's first scan register of chain 0. The part
# of scripts/flat_timing.tcl that loads the flat design and reads the top's
# SDC (the text before its PATH GROUPS heading), then the hold path from
# scan_in[0] to trunk_cmd[67]'s scan input, the path of Design review C12
# and E3. Run with the settings of make flat-timing CORNER=fast MODE=func
# FLAT_SOURCE=signoff, with this file in place of scripts/flat_timing.tcl.
set script [file join $::env(PROJECT_ROOT) scripts flat_timing.tcl]
set handle [open $script]
set text [read $handle]
close $handle
set end [string first "\n# PATH GROUPS" $text]
if {$end < 0} {
  puts stderr "flat_scan_in: no PATH GROUPS heading in $script"
  exit 1
}
eval [string range $text 0 $end]
report_checks -path_delay min -from [get_ports {scan_in[0]}] \
  -to [get_pins {trunk_cmd[67]$_DFFE_PP_/SI}] -fields {slew cap} -digits 1
