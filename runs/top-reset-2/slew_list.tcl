# Pins over a slew bound in one of sign-off's timing sessions, for this run
# record. Reads what the session's own sta.tcl names (Liberty files,
# database, SPEF, SDC and the variables the SDC reads), sets the bound as
# the design's max transition and lists every pin over it, ports included.
#   SESSION=build/signoff/lpm_top/timing/func/SS BOUND=300 \
#     openroad -no_init -no_splash -exit runs/top-reset-2/slew_list.tcl
set session $::env(SESSION)
namespace eval ::so {}
set f [open [file join $session sta.tcl]]
set names 0
while {[gets $f line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars) } $line]} { eval $line; incr names }
}
close $f
if {$names != 5} { error "slew_list: $session/sta.tcl names $names of libs, odb, spef, sdc, vars" }
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
foreach {name value} $::so::vars { set ::env($name) $value }
foreach sdc $::so::sdc { read_sdc $sdc }
set_max_transition $::env(BOUND) [current_design]
report_check_types -max_slew -violators
