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

# PATH GROUPS
# A hop is named by the partition pins on its receiving side. Both ends of a
# boundary net are one edge of the timing graph, so a second -through on the
# driving side matches no path. Each found path must start and end where the
# hop says: a partition, the top's own cells, or a port.
proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {$pins eq ""} {
    fail "no pin matches $pattern"
  }
  return $pins
}

proc ports_of {patterns} {
  set ports [get_ports -quiet $patterns]
  if {$ports eq ""} {
    fail "no port matches $patterns"
  }
  return $ports
}

set top_registers {}
foreach cell [all_registers -cells] {
  if {[string first / [get_full_name $cell]] < 0} {
    lappend top_registers $cell
  }
}
if {$top_registers eq ""} {
  fail "the top has no register of its own"
}
set key_inputs [ports_of {key*_vld key*_key* key*_tag* key*_tsel* key*_af*}]
set key_outputs [ports_of {key*_crd key*_rdy}]
set ahb_inputs [ports_of {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [ports_of {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# group, hop, path filter, where paths start, where they end
set hops {}
lappend hops [list ring fe_s0 [list -through [pins_of u_stage0/ring_in*]] u_fe u_stage0]
foreach from [lrange $stages 0 2] to [lrange $stages 1 3] {
  set hop s[string index $from end]_s[string index $to end]
  lappend hops [list ring $hop [list -through [pins_of $to/ring_in*]] $from $to]
}
lappend hops [list return s3_turn [list -through [pins_of u_stage3/ret_in*]] u_stage3 u_stage3]
foreach from [lreverse [lrange $stages 1 3]] to [lreverse [lrange $stages 0 2]] {
  set hop s[string index $from end]_s[string index $to end]
  lappend hops [list return $hop [list -through [pins_of $to/ret_in*]] $from $to]
}
lappend hops [list return s0_fe [list -through [pins_of u_fe/ret_in*]] u_stage0 u_fe]
lappend hops [list key port_fe [list -from $key_inputs] port u_fe]
lappend hops [list key fe_port [list -to $key_outputs] u_fe port]
lappend hops [list result s3_top [list -through [pins_of u_stage3/ring_out*] -to $top_registers] u_stage3 top]
lappend hops [list result top_port [list -to [ports_of res*]] top port]
foreach partition $partitions {
  set hop top_[string map {u_stage s u_fe fe} $partition]
  lappend hops [list config $hop [list -through [pins_of $partition/cfg_*]] top $partition]
}
lappend hops [list fence fe_top [list -through [pins_of u_fe/fence_done*]] u_fe top]
foreach partition $partitions {
  set hop top_[string map {u_stage s u_fe fe} $partition]
  lappend hops [list reset $hop [list -through [pins_of $partition/rst_n]] top $partition]
}
lappend hops [list ahb port_top [list -from $ahb_inputs] port top]
lappend hops [list ahb top_port [list -to $ahb_outputs] top port]
lappend hops [list all worst {} any any]

# Where a path starts or ends: a port, a partition or the top's own cells
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] > 2 && [lindex $parts 0] in $::partitions} {
    return [lindex $parts 0]
  }
  return top
}

# TIMING
# A hop's worst path of each check, with its report; an empty answer fails.
file mkdir $out_dir
set stem [file join $out_dir flat_timing_${corner}_$mode]
set report_file [open $stem.rpt w]
set table [open $stem.tsv w]
puts $table [join {corner mode parasitics group hop check slack_ps startpoint endpoint} \t]
set rows {}
foreach hop $hops {
  lassign $hop group name filter start_owner end_owner
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
      fail "$group $name matches no $check path"
    }
    set worst [lindex $ends 0]
    set startpoint [get_property $worst startpoint]
    set endpoint [get_property $worst endpoint]
    foreach {side pin want} [list start $startpoint $start_owner end $endpoint $end_owner] {
      set found [owner $pin]
      if {$want ne "any" && $found ne $want} {
        fail "$group $name: $check path $side at [get_full_name $pin] in $found, $want expected"
      }
    }
    set slack [sta::time_sta_ui [$worst slack]]

    sta::redirect_string_begin
    report_checks -path_delay $delay {*}$filter -group_path_count 1 -sort_by_slack \
      -fields {capacitance slew fanout} -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      fail "$group $name: the $check report is empty"
    }
    puts $report_file "=== $group $name $check\n$text"

    lappend rows [list $group $name $check $slack]
    puts $table [join [list $corner $mode $parasitics $group $name $check [format %.1f $slack] \
      [get_full_name $startpoint] [get_full_name $endpoint]] \t]
  }
}
close $table
close $report_file

# SLEW
# Sign-off judges each level's own pins against their slew limits; a net
# that crosses a boundary is judged there only on its driving side, and the
# receiving partition assumes its SDC's driving cell. Here each such net is
# whole, from its driver in one level to the pins in the other, so every
# pin of the flat netlist is judged against its Liberty limit (or
# FLAT_MAX_SLEW_PS, the bad-input case's lower limit). Only with extracted
# parasitics: estimated ones with ideal clocks give no real slews.
set slew_over 0
if {$parasitics eq "extracted"} {
  if {[info exists ::env(FLAT_MAX_SLEW_PS)] && $::env(FLAT_MAX_SLEW_PS) ne ""} {
    set_max_transition $::env(FLAT_MAX_SLEW_PS) [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -verbose
  set slew_text [sta::redirect_string_end]
  if {![regexp {Pin (\S+) [\^v]\s+max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $slew_text -> \
          slew_pin slew_limit slew_worst]} {
    fail "no max slew report: [string range [string trim $slew_text] 0 200]"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_over [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# SUMMARY
set source [dict get {extracted "extracted parasitics, propagated clocks"
                      estimated "placement parasitics and ideal clocks, an estimate"} $parasitics]
puts "\nflat timing of lpm_top, $corner corner, $mode mode, $source"
puts [format "%-8s %-10s %10s %10s" group hop setup_ps hold_ps]
set closed 1
foreach {setup hold} $rows {
  lassign $setup group name - setup_slack
  lassign $hold - - - hold_slack
  puts [format "%-8s %-10s %10.1f %10.1f" $group $name $setup_slack $hold_slack]
  if {$setup_slack < 0 || $hold_slack < 0} {
    set closed 0
  }
}
if {$parasitics eq "extracted"} {
  puts [format "worst slew %.1f ps at %s (limit %.1f ps), %d pins over their limit" \
    $slew_worst $slew_pin $slew_limit $slew_over]
} else {
  puts "slew not judged: estimated parasitics"
}
puts "unannotated drivers $unannotated, $loaded with loads"
puts "table $stem.tsv"
puts "paths $stem.rpt"
if {!$closed} {
  puts "flat timing: negative slack"
}
if {$slew_over > 0} {
  puts "flat timing: slew over the limit at $slew_over pins"
  set closed 0
}
if {!$closed} {
  exit 2
}
puts "flat timing: closed"
exit 0
