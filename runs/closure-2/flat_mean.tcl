# Diagnostic of run closure-2, not a check: the first part of scripts/flat_timing.tcl (commit ff66d90)
# up to the SDC, then the mean clock arrival of each group of clock pins and the
# mean that the SDC used. Run with the settings of make flat-timing CORNER=fast MODE=func
# FLAT_SOURCE=signoff, with this file in place of scripts/flat_timing.tcl.
# Flat timing across the top and its partitions, in OpenSTA, at one corner
# and in one mode a session. The partitions' netlists are linked under the
# top's instances and each level's parasitics are read onto its own nets.

# A check that cannot run stops with status 1; negative slack gives status 2
# once every group is timed.
proc fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "set $name"
  }
  return $default
}

# SETTINGS
set corner [setting CORNER]
set mode [setting MODE]
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, slow or fast expected"
}
if {$mode ni {func shift}} {
  fail "MODE is $mode, func or shift expected"
}
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set project [setting PROJECT_ROOT [file normalize [file join [file dirname [info script]] ..]]]
set parasitics [setting FLAT_PARASITICS extracted]
if {$parasitics ni {extracted estimated}} {
  fail "FLAT_PARASITICS is $parasitics, extracted or estimated expected"
}
set out_dir [setting FLAT_OUT]
set netlists [list [setting FLAT_TOP_NETLIST] [setting FLAT_FE_NETLIST] [setting FLAT_STAGE_NETLIST]]
set top_spef [setting FLAT_TOP_SPEF]
set fe_spef [setting FLAT_FE_SPEF]
set stage_spef [setting FLAT_STAGE_SPEF]
set sdc [file join $project constraints lpm_top.sdc]

set fe u_fe
set stages {u_stage0 u_stage1 u_stage2 u_stage3}
set partitions [list $fe {*}$stages]

# LIBRARIES
# The kit's three threshold flavours at SS or FF, and the SRAM macros' single
# (typical) view at both corners
set nldm [file join $flow_home platforms asap7 lib NLDM]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
               SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
  foreach flavour {LVT RVT SLVT} {
    lappend libraries [file join $nldm asap7sc7p5t_[format $group $flavour $process]]
  }
}
lappend libraries [file join $nldm fakeram_256x64.lib] [file join $nldm fakeregfile_64x64.lib]

foreach file [list {*}$libraries {*}$netlists $top_spef $fe_spef $stage_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN
# Liberty warnings about the kit's own files are left out of the log.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design lpm_top} message] || [get_cells -quiet *] eq ""} {
  fail "lpm_top does not link: $message"
}

foreach instance $partitions {
  set module [expr {$instance eq $fe ? "lpm_fe" : "lpm_stage"}]
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "the top has no instance $instance"
  }
  set found [get_property $cell ref_name]
  if {$found ne $module} {
    fail "$instance is a $found, $module expected"
  }
  if {[get_cells -quiet $instance/*] eq ""} {
    fail "$instance ($module) is linked without its netlist"
  }
}

# Every leaf cell must have a timing view, or its paths would go untimed.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_lib_cells -quiet */[get_property $cell ref_name]] eq ""} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] cells have no Liberty view, [lindex $black_boxes 0] first"
}

# PARASITICS
# Each level's SPEF goes onto its own nets, the stage's one file under each of
# the four instances, so a boundary net takes its wire from the top and its
# two ends from the partitions. Each is read once, ahead of the SDC, which
# measures the clock's mean arrival on the built tree. A second read adds to
# the first in this OpenSTA (a stage net of 22.8 fF read twice gave 38.9 fF),
# and the SDC's port loads, set after the read, time as when set before it.
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read $top_spef: $message"
}
foreach instance $partitions {
  set spef [expr {$instance eq $fe ? $fe_spef : $stage_spef}]
  if {[catch {read_spef -path $instance $spef} message]} {
    fail "cannot read $spef under $instance: $message"
  }
}

# Drivers left without parasitics are unused outputs, the clock tree's dummy
# loads and unread ports, which drive nothing; a SPEF read under the wrong
# instance would leave thousands that do.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
set leaf_count [llength [get_cells -hierarchical *]]
if {$loaded > 0.005 * $leaf_count} {
  fail "$loaded of $unannotated drivers without parasitics have loads"
}

# CONSTRAINTS
# The top's SDC is read as it stands. Its 10% derate on the partitions'
# Liberty views matches no cell flat, because the partitions are netlists
# here, so the SRAM macros inside them take the 10% of the partitions' own
# SDCs. The partitions' port budgets do not apply, because each path across a
# boundary is timed whole.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
if {[catch {source $sdc} message]} {
  fail "the top's SDC stops: $message"
}
set macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $macros] != 2} {
  fail "the SRAM macros' Liberty views are not loaded"
}
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
# DIAGNOSTIC: the mean that the SDC's at_mean_arrival used here, and the
# mean of the top's own registers (no partition instance in the name)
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
  puts [format "diag %s mean_clock_arrival %.1f ps" $clock [expr {1e12 * [mean_clock_arrival $clock] * 1e-12 * 1}]]
}
exit 0
