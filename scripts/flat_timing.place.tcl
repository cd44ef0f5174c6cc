# Netlist and parasitics of one level from its placed database, in the
# level's flow environment. The parasitics are the placer's estimate, written
# as SPEF so that flat_timing.tcl reads them as it reads extracted ones. RC
# does not depend on the corner, so one file serves both.
foreach variable {ODB FLAT_NETLIST FLAT_SPEF LIB_FILES SET_RC_TCL} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "flat_timing.place: set $variable"
  }
}
foreach file [list $::env(ODB) {*}$::env(LIB_FILES) $::env(SET_RC_TCL)] {
  if {![file readable $file]} {
    error "flat_timing.place: cannot read $file"
  }
}

read_db $::env(ODB)
if {[ord::get_db_block] eq "NULL"} {
  error "flat_timing.place: $::env(ODB) holds no design"
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# The SPEF header takes the units of the first Liberty read, but its values
# stay in the cells' ps and fF: with a macro's view first, a run wrote NS and
# PF over fF values. The units are set here to what the values are.
set_cmd_units -time ps -capacitance fF -resistance kOhm
source $::env(SET_RC_TCL)

# Taps have no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(FLAT_NETLIST)] [file dirname $::env(FLAT_SPEF)]
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
foreach file [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF)] {
  if {![file exists $file] || [file size $file] == 0} {
    error "flat_timing.place: $file was not written"
  }
}
puts "flat_timing.place: $::env(ODB) -> $::env(FLAT_NETLIST), $::env(FLAT_SPEF)"
