# Static drop of one rail on a database before routing, with the flow's own
# solver, in the flow's environment. Sign-off measures each level's drop on
# the final layout; this estimate compares grids and power before routing.
#
#   ODB         the database (its SDC beside it sets the clock)
#   IR_NET      VDD or VSS
#   IR_SOURCES  the top's power_sources.toml (bump points on M9); without
#               it the rail is fed over its own pins, as a partition is
#   IR_POWER    pairs of master name and milliwatts, the power of each
#               instance of that master in place of the timer's figure
#               (macros, and the partitions at the top)
foreach variable {ODB IR_NET SCRIPTS_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "ir_place: set $variable"
  }
}
if {![file readable $::env(ODB)]} {
  error "ir_place: cannot read $::env(ODB)"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file tail [file rootname $::env(ODB)].sdc]

# M8 and M9 have no resistance in the platform (flow/lpm_top/final.tcl)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
  error "ir_place: no net $::env(IR_NET)"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER OF MACROS AND PARTITIONS
set given 0
if {[info exists ::env(IR_POWER)]} {
  foreach {master milliwatts} $::env(IR_POWER) {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$milliwatts * 1e-3}]
        incr given
      }
    }
  }
}
puts "ir_place: $given instances with given power"

# SOURCES
# The solver feeds a rail over all of its pins, so with bump points the
# pins become plain straps and the points become the pins, 2 um squares on
# the M9 straps.
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set file [open $::env(IR_SOURCES)]
  set text [read $file]
  close $file
  if {![regexp "sources\\.$::env(IR_NET) = \\\[\n(.*?)\n\\\]" $text -> body]} {
    error "ir_place: no sources.$::env(IR_NET) in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
  if {![llength $points]} {
    error "ir_place: no source point for $::env(IR_NET)"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]
  set half [ord::microns_to_dbu 1.0]
  foreach {- x y} $points {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_place: [expr {[llength $points] / 3}] source points"
}

analyze_power_grid -net $::env(IR_NET)
