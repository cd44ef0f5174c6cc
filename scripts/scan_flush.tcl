source [file join [file dirname [info script]] open_db.tcl]

# Gate netlist of a scan-stitched database, for scan_flush.py: ODB in,
# NETLIST out
set block [open_db_from_env scan_flush]
if {![info exists ::env(NETLIST)] || $::env(NETLIST) eq ""} {
  error "scan_flush: set NETLIST to the file to write"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {!$scan_flops} {
  error "scan_flush: $::env(ODB) holds no scan flop"
}
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "scan_flush: $scan_flops scan flops, netlist $::env(NETLIST)"
