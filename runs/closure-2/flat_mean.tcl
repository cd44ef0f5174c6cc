# Diagnostic of run closure-2, not a check: the part of
# scripts/flat_timing.tcl that loads the flat design and reads the top's SDC
# (the text before its PATH GROUPS heading, unchanged since commit ff66d90),
# then the mean clock arrival of each group of clock pins and the mean that
# the SDC used. Run with the settings of make flat-timing CORNER=fast
# MODE=func FLAT_SOURCE=signoff, with this file in place of
# scripts/flat_timing.tcl; PROJECT_ROOT names the checkout.
set script [file join $::env(PROJECT_ROOT) scripts flat_timing.tcl]
set handle [open $script]
set text [read $handle]
close $handle
set end [string first "\n# PATH GROUPS" $text]
if {$end < 0} {
  puts stderr "flat_mean: no PATH GROUPS heading in $script"
  exit 1
}
eval [string range $text 0 $end]

# Each clock's pins: the top's own registers, the partitions' registers (no
# SRAM), the SRAM clock pins; then the mean that at_mean_arrival used
set all [::clock_arrival::latencies]
foreach clock {clk hclk} {
  set top {}; set part {}; set ram {}
  dict for {pin corners} [dict get $all $clock] {
    set name [get_full_name $pin]
    set t [lindex [dict values $corners] 0]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $cell]} { lappend ram $t } elseif {[regexp {^u_(fe|stage[0-3])/} $name]} { lappend part $t } else { lappend top $t }
  }
  foreach {label list} [list top $top partitions $part srams $ram] {
    if {[llength $list]} { puts [format "diag %s %s: %d pins, mean %.1f ps" $clock $label [llength $list] [expr {1e12*[tcl::mathop::+ {*}$list]/[llength $list]}]] }
  }
  puts [format "diag %s mean_clock_arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}
exit 0
