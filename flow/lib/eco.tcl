# ECO ROUND ON A ROUTED DATABASE
# Run by the ECO targets (flow/lib/eco.rules.mk) in a level's flow
# environment; flow/BLOCK/eco.tcl holds the level's change list and margins
# and calls eco::round, then flow/lib/eco_route.tcl routes in sessions of
# its own (eco::route). Environment:
#
#   ECO_SOURCE    results folder of the routed start (6_final.odb, .sdc, .spef)
#   ECO_FROZEN    the [frozen] except list that the round writes (TOML)
#   ECO_CHANGES   the round's record of what changed (TSV)
#   ECO_REROUTE   nets that a route pass names for the next one, one a line
#   ECO_AGAIN     written by a route pass that leaves work for another
#
# Steps, each with a database in the results folder: the start loaded with
# its extracted parasitics at both corners; the change list; repair of
# design rules, setup and hold at the level's margins (eco_1_repair.odb);
# legalisation of new and resized cells only, the wires of each net whose
# pins changed destroyed and an incremental global route (eco_2_place.odb);
# detailed route of the nets without wires (eco_3_route.odb); fill
# (6_1_fill.odb).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_ROOT) flow lib clock.tcl]

namespace eval eco {
  # repair margins: setup and hold in ps, slew and capacitance in percent
  variable margins [dict create setup 0 hold 0 slew 0 cap 0]
  variable reasons [dict create]
  # the change list's own edits: kind, cell or pin, detail, reason
  variable edits {}
  # layer spacings of the non-default rules set aside for the route:
  # {layer_rule spacing} pairs
  variable set_aside {}
}

# LOADING
# A routed 6_final (odb, sdc, spef) from a results folder, with the SPEF
# read at each corner: the round's start and, after its final report, its
# own layout
proc eco::load_routed {source} {
  foreach extension {odb sdc spef} {
    if {![file exists $source/6_final.$extension]} {
      error "eco: $source/6_final.$extension not found"
    }
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $source/6_final.odb
  log_cmd read_sdc $source/6_final.sdc
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  # The flow's final report reads the SPEF once; here each corner gets it
  foreach name [sta::scenes] {
    log_cmd read_spef -corner $name $source/6_final.spef
  }
}

proc eco::write_step {stem} {
  log_cmd write_db $::env(RESULTS_DIR)/$stem.odb
}

# MARGINS
# eco::margin KIND VALUE REASON, from the level's change list
proc eco::margin {kind value reason} {
  variable margins
  variable reasons
  if {![dict exists $margins $kind]} {
    error "eco: no margin of kind $kind (setup, hold, slew, cap)"
  }
  dict set margins $kind $value
  dict set reasons $kind $reason
}

# CHANGE LIST
# Each edit checks its cells and nets, and stops the round on a name that
# matches nothing.
# Names as reports print them: the database escapes a bracket in a cell's
# name (trunk_cmd\[34\]$_DFFE_PP_)
proc eco::db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco::inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco::iterm {name} {
  set slash [string last / $name]
  set iterm [[ord::get_db_block] findITerm \
    [db_name [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name"
  }
  return $iterm
}

proc eco::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no library cell $name"
  }
  return $master
}

proc eco::note {kind what detail reason} {
  variable edits
  lappend edits [list $kind $what $detail $reason]
  puts "eco: change $kind $what: $detail ($reason)"
}

# A cell of another size or threshold with the same function and pins
proc eco::resize {name master reason} {
  set inst [inst $name]
  set old [[$inst getMaster] getName]
  set new [master $master]
  set from [lindex [get_lib_cells */$old] 0]
  set to [lindex [get_lib_cells */$master] 0]
  if {$from eq "" || $to eq "" || ![sta::equiv_cells $from $to]} {
    error "eco: $master is no equivalent of $old ($name)"
  }
  $inst swapMaster $new
  note resize $name "$old -> $master" $reason
}

# A new cell NAME of MASTER (input A, output Y) at X Y: SOURCE drives it,
# and it drives ITERMS on a net of its own, NAME_net
proc eco::insert_cell {master name source iterms x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: a cell $name exists already"
  }
  set cell [odb::dbInst_create $block [eco::master $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  # a branch of a clock net is a clock net
  if {[$source getSigType] eq "CLOCK"} {
    $branch setSigType CLOCK
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $branch
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# The net a buffer chain starts from: from a pin's net back through
# buffers to the net that a cell other than a buffer drives
proc eco::buffered_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Load pins moved off a buffer tree onto a new buffer that the tree's
# source net drives, placed at the loads' centre: the loads keep their
# signal, through one buffer instead of the tree's levels
proc eco::split_off {pins master name reason} {
  set iterms {}
  set source ""
  set sx 0
  set sy 0
  foreach pin $pins {
    set iterm [iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: $pin is not connected"
    }
    set from [buffered_source $net]
    if {$source eq ""} {
      set source $from
    } elseif {$from ne $source} {
      error "eco: $pin does not come from [$source getName]"
    }
    lassign [backend::centre [[$iterm getInst] getBBox]] x y
    incr sx $x
    incr sy $y
    lappend iterms $iterm
  }
  insert_cell $master $name $source $iterms \
    [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
  note split_off $name "[join $pins { }] from [$source getName] through $master" $reason
}

# A delay cell in front of one load pin, beside it
proc eco::delay_in_front {pin master name reason} {
  variable reclocked
  set iterm [iterm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $pin is not connected"
  }
  # in front of a clock pin, the new buffer and the pin's cell are changes
  # of the clock tree, which the frozen except list names
  if {[$net getSigType] eq "CLOCK"} {
    lappend reclocked [[$iterm getInst] getName] $name
  }
  # beside the pin: at a partition's pin, since its centre lies in no row
  # (the top's first g125 round put two clock buffers 75 um from u_fe/clk)
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [backend::centre [$iterm getBBox]] x y
  } else {
    lassign [backend::centre [[$iterm getInst] getBBox]] x y
  }
  insert_cell $master $name $net [list $iterm] $x $y
  note delay_in_front $name "$pin behind $master" $reason
}

# A register's clock input onto another net of the tree, for useful skew.
# The register is named in the frozen except list, since sign-off's
# clock_tree item compares each sink's net, as are the cells and sinks of
# a delay_in_front on a clock pin.
namespace eval eco {
  variable reclocked {}
}

proc eco::move_clock_pin {pin net_name reason} {
  variable reclocked
  set iterm [iterm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getSigType] ne "CLOCK"} {
    error "eco: $pin is not on a clock net"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "eco: $net_name is no clock net"
  }
  $iterm disconnect
  $iterm connect $net
  lappend reclocked [[$iterm getInst] getName]
  note move_clock_pin [[$iterm getInst] getName] "$pin from [$old getName] onto $net_name" $reason
}

# FUNCTIONAL CHANGES
# A register's value, as its loads other than the scan chain read it, ANDed
# with a port's level: the RTL's "REGISTER && PORT" where the register stays
# as it is. A scan flop has only QN, so those loads take QN | !PORT: an
# inverter on the net that the port's level reaches the logic on, and an
# OR2 that drives the loads on a net of its own, both at the loads' centre.
# The chain's branch (a scan input, or buffers that lead only to scan
# inputs) stays on QN. The ends of the new gate's fan-out (ports, registers)
# are a change of logic, which the frozen except list names; sign-off's
# equivalence then judges the layout against the RTL synthesised again
# (flow/lib/eco.rules.mk).
namespace eval eco {
  variable functional {}
}

# The net that a port's level reaches the logic on: from the port's net
# through the input buffers that are its only load
proc eco::port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm Y] getNet]
  }
  return $net
}

# The ends of a net's combinational fan-out, as sign-off's frozen check
# names a change of logic: output ports by name, registers and macros by
# their cell (eco::write_frozen takes the database's escapes off)
proc eco::logic_ends {net} {
  set ends {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend ends [$cell getName]
        continue
      }
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# A load pin that leads only to scan inputs, directly or through buffers
proc eco::scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set cell [$iterm getInst]
  if {![regexp {^BUF} [[$cell getMaster] getName]]} {
    return 0
  }
  foreach load [[[$cell findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc eco::qualify_register {register port inverter or2 name reason} {
  variable functional
  set cell [inst $register]
  set output [$cell findITerm QN]
  if {$output eq "NULL" || [$cell findITerm Q] ne "NULL"} {
    error "eco: $register is no register with only QN"
  }
  set net [$output getNet]
  set loads {}
  set chain {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[scan_only $iterm]} {
      lappend chain $pin
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "eco: $register drives no load outside the scan chain"
  }
  set level [port_net $port]
  set sx 0
  set sy 0
  set pins {}
  foreach iterm $loads {
    lassign [backend::centre [[$iterm getInst] getBBox]] x y
    incr sx $x
    incr sy $y
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set x [expr {$sx / [llength $loads]}]
  set y [expr {$sy / [llength $loads]}]
  # the inverter on a net of its own, then the OR2 in front of the loads
  # with the inverter's net on its second input
  insert_cell $inverter ${name}_port_n $level {} $x $y
  insert_cell $or2 $name $net $loads $x $y
  set block [ord::get_db_block]
  [[$block findInst $name] findITerm B] connect [$block findNet ${name}_port_n_net]
  # sign-off's frozen check names the ends whose logic changed, not cells
  set functional [concat $functional [logic_ends [$block findNet ${name}_net]]]
  note qualify_register ${name}_port_n "$inverter from [$level getName] into $name" $reason
  note qualify_register $name \
    "[$net getName] (QN of $register) | ![$level getName] (port $port) into [join $pins { }]; chain stays on QN: [join $chain { }]" \
    $reason
}

# FIGURES
# Pins over their slew limit at one corner
proc eco::slew_misses {name file} {
  report_check_types -max_slew -violators -scenes $name > $file
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match *(VIOLATED)* $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc eco::report_figures {label} {
  backend::report_corners $label
  foreach name [sta::scenes] {
    set file $::env(REPORTS_DIR)/eco_slew_[string map {" " _ , ""} $label]_$name.rpt
    puts [format "eco:   %-5s slew misses %d" $name [slew_misses $name $file]]
  }
}

# NETLIST STATE
# Master and location of one instance
proc eco::cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Master and location of each instance
proc eco::cell_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_key $inst]
  }
  return $cells
}

# Pins of each net
proc eco::net_state {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# LEGALISATION
# Only new and resized cells move: every other placed cell is locked
# around detailed placement
proc eco::legalise {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [cell_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells locked for detailed placement"
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# WHAT CHANGED
# Start cells resized, moved or removed, and new cells, against the start
# state; written as the [frozen] except list and the round's record
proc eco::changes {before} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set removed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master x y
    lassign [cell_key $inst] now_master now_x now_y
    if {$master ne $now_master} {
      lappend resized $name
    }
    if {$x != $now_x || $y != $now_y} {
      lappend moved $name
    }
  }
  dict for {name key} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# The start cells that the round moved or removed, and the ends of a
# functional change, each once, as sign-off prints them, each quoted as a
# TOML basic string. Sign-off's placement item flags a start cell that moved
# or went; a cell resized in place is a size, which logic allows, and an
# except entry that matches no change fails the check (front end r5, first
# form)
proc eco::write_frozen {changes} {
  variable reclocked
  variable functional
  set names [lsort -unique [concat [dict get $changes moved] [dict get $changes removed] $reclocked $functional]]
  set stream [open $::env(ECO_FROZEN) w]
  puts $stream "# Written by flow/lib/eco.tcl in the ECO round of [file tail $::env(RESULTS_DIR)]"
  puts $stream "# from [file tail $::env(ECO_SOURCE)]: the start cells that its change list and"
  puts $stream "# repairs moved or removed, the clock tree's cells and sinks that it"
  puts $stream "# changed, and the ends of a functional change. Generated; do not edit."
  puts $stream "\[frozen\]"
  set quoted {}
  foreach name $names {
    # as sign-off prints it: brackets without the database's escapes
    set name [string map {\\[ [ \\] ]} $name]
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
  }
  puts $stream "except = \[[join $quoted {, }]\]"
  close $stream
  puts "eco: [llength $names] start cells in the frozen except list $::env(ECO_FROZEN)"
}

proc eco::write_record {changes rerouted} {
  variable edits
  variable margins
  variable reasons
  set stream [open $::env(ECO_CHANGES) w]
  puts $stream "kind\tname\tdetail\treason"
  dict for {kind value} $margins {
    set reason [expr {[dict exists $reasons $kind] ? [dict get $reasons $kind] : "not set: 0"}]
    puts $stream "margin\t$kind\t$value\t$reason"
  }
  foreach edit $edits {
    puts $stream [join $edit "\t"]
  }
  variable causes
  variable clocks_before
  foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
      if {$kind eq "moved"} {
        set cause "legalised beside new or resized cells"
      } elseif {[dict exists $causes $name]} {
        set cause [dict get $causes $name]
      } else {
        set cause "not found in the change list or a repair step"
      }
      puts $stream "cell_$kind\t$name\t\t$cause"
    }
  }
  foreach line [clock_lines $clocks_before "start, extracted"] {
    puts $stream $line
  }
  foreach name $rerouted {
    puts $stream "net_rerouted\t$name\t\t"
  }
  close $stream
  puts [format "eco: cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]] [llength $rerouted]]
}

# CAUSES
# Each cell that the round adds, resizes or removes, with its cause: the
# change list's edit and reason, or the repair step that made the change
# and the worst path through the cell after repair, setup or hold as the
# step repaired, or the net it drives for design rules (front end r5 listed
# a cell of the setup repair with no cause, Implementation review F2).
namespace eval eco {
  variable causes [dict create]
}

# The endpoint and slack of the worst path through a cell's output
proc eco::worst_through {name delay} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      set paths [find_timing_paths -path_delay $delay -through $pin -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        return [format "%s %s slack %+.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  return ""
}

proc eco::cell_causes {before steps} {
  variable causes
  variable edits
  set causes [dict create]
  foreach edit $edits {
    lassign $edit kind what detail reason
    if {$kind in {split_off delay_in_front resize move_clock_pin qualify_register}} {
      dict set causes $what "change list, $kind: $reason"
    }
  }
  foreach {step after} $steps {
    set delay [dict get {"design rule repair" "" "setup repair" max "hold repair" min} $step]
    dict for {name key} $after {
      if {[dict exists $causes $name]} {
        continue
      }
      if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $key 0]} {
        continue
      }
      set what [expr {[dict exists $before $name] ? "resized" : "added"}]
      if {$delay eq ""} {
        set net ""
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [[$iterm getNet] getName]
          }
        }
        set path "drives $net"
      } else {
        set path [worst_through $name $delay]
        if {$path eq ""} {
          set path "no path through it"
        }
      }
      dict set causes $name "$step, $what; $path"
    }
    dict for {name key} $before {
      if {![dict exists $after $name] && ![dict exists $causes $name]} {
        dict set causes $name "$step, removed"
      }
    }
    set before $after
  }
}

# CLOCKS
# Each clock's mean flop arrival at each corner and the port registers'
# worst distance from it, for the round's record at its start and after
# its final report (a re-route moved the top's mean clk arrival by 1.9 ps
# in t12 with every clock cell kept, Implementation review F3).
proc eco::clock_figures {label} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  lassign [backend::flop_arrivals] means pins clocks
  set windows [dict create]
  foreach inst [backend::port_register_insts] {
    set iterm [backend::clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $pins $pin]} {
      continue
    }
    set clock [dict get $clocks $pin]
    set off [backend::off_mean [dict get $pins $pin] [dict get $means $clock]]
    if {![dict exists $windows $clock] || $off > [lindex [dict get $windows $clock] 0]} {
      dict set windows $clock [list $off $pin]
    }
  }
  dict for {clock corners} $means {
    dict for {corner mean} $corners {
      puts [format "eco: %s: %s mean arrival %s %.1f ps" $label $clock $corner $mean]
    }
  }
  dict for {clock window} $windows {
    puts [format "eco: %s: %s port registers within %.1f ps of the mean (%s)" $label $clock {*}$window]
  }
  return [list $means $windows]
}

# Lines of the record for one set of clock figures
proc eco::clock_lines {figures label} {
  lassign $figures means windows
  set lines {}
  dict for {clock corners} $means {
    dict for {corner mean} $corners {
      lappend lines [format "clock_mean\t%s\t%s %.1f ps\t%s" $clock $corner $mean $label]
    }
  }
  dict for {clock window} $windows {
    lassign $window off pin
    lappend lines [format "port_window\t%s\t%.1f ps (%s)\t%s" $clock $off $pin $label]
  }
  return $lines
}

# After the final report: the figures on the round's own extracted layout,
# appended to the record
proc eco::record_clocks {} {
  load_routed $::env(RESULTS_DIR)
  set stream [open $::env(ECO_CHANGES) a]
  foreach line [clock_lines [clock_figures "ECO, final"] "after the round, extracted"] {
    puts $stream $line
  }
  close $stream
}

# ROUTING
# Wires of each net whose pins changed, or that reaches a new, resized or
# moved cell
proc eco::destroy_changed_wires {cells pins} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [dict get $cells $name] ne [cell_key $inst]} {
      dict set changed $name 1
    }
  }
  set now [net_state]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $now $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $name
    }
  }
  puts "eco: [dict size $changed] new, resized or moved cells, wires of [llength $nets] nets destroyed"
  return $nets
}

# GUIDES
# The start keeps the global router's guides of every net from the flow's
# own route. The detailed router routes each net that has guides, so with
# them it routed the whole block again from the kept wires, and ended with
# spacing violations on the clock nets (stage-eco-1, stage-eco-2, run eco-1).
# Only the nets without wires keep their guides: those of the incremental
# global route for a net whose pins changed, the flow's own for a net that
# a route pass named. eco_2_place.odb holds every guide, and each route
# pass starts from it in a session of its own: a second detailed route in
# one session starts from the state that the first left (run eco-1).
# A net of more than one pin
proc eco::connects {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Guides only on the nets without wires, which must have them; returns the
# number of nets to route
proc eco::keep_routed_wires {} {
  set cleared 0
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
      }
      continue
    }
    if {![connects $net]} {
      continue
    }
    if {![llength [$net getGuides]]} {
      error "eco: [$net getName] has neither wires nor guides"
    }
    incr routed
  }
  puts "eco: guides cleared on $cleared routed nets, given to $routed nets to route"
  return $routed
}

# The router checks a kept wire against its net's non-default rule as a
# whole, where its own route left the segments at the pins on the default
# rule: read back, the clock nets' double-spaced rules (CTS_NDR_*) flag
# 18 nm gaps beside the M1 and M2 rails and pins that the default rule and
# the sign-off deck allow (run eco-1, probes x4 and x5). For the route,
# each rule's layers take the layer's own spacing, and the spacings are
# restored after it; a net with a rule that is routed again is routed at the
# default spacing. The router writes the kept wires of the nets with rules
# back with the same shapes but every segment marked TAPER (271 nets in the
# front end's r5, whether the rules' spacings are eased, as here, or the
# rules are taken off the nets), so sign-off's frozen check counts those
# nets as rerouted (run eco-1).
proc eco::set_aside_rules {} {
  variable set_aside
  set set_aside {}
  set tech [[ord::get_db] getTech]
  set rules [[ord::get_db_block] getNonDefaultRules]
  foreach rule $rules {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] == [$layer getSpacing]} {
        continue
      }
      lappend set_aside [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "eco: [llength $set_aside] layer spacings of [llength $rules] non-default rules set to the layers' own for the route"
}

# The router writes a kept wire of a net with a rule back with its RULE
# marks changed and its shapes the same, which sign-off's frozen check then
# counts as a rerouted net (249 nets against 12 changed in the front end's
# r5, run eco-1). With ECO_KEEP_ENCODING set, a copy of each such wire is
# held, detached from its net, through the route, and put back where the
# router's wire has the same paths, points and vias. Only rules of the
# layers' own widths are so compared, where a RULE mark moves no shape.
# Rounds of release 1.1 (r5, t12) were built without this.
namespace eval eco {
  variable held {}
}

# The wire's paths, points, vias and pins, without its RULE marks
proc eco::wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {lappend shapes "path [[$decoder getLayer] getName] [$decoder getWireType]"} \
      $odb::dbWireDecoder_JUNCTION {lappend shapes "junction [$decoder getJunctionValue] [$decoder getWireType]"} \
      $odb::dbWireDecoder_POINT {lappend shapes "point [$decoder getPoint]"} \
      $odb::dbWireDecoder_POINT_EXT {lappend shapes "point [$decoder getPoint_ext]"} \
      $odb::dbWireDecoder_VIA {lappend shapes "via [[$decoder getVia] getName]"} \
      $odb::dbWireDecoder_TECH_VIA {lappend shapes "via [[$decoder getTechVia] getName]"} \
      $odb::dbWireDecoder_ITERM {lappend shapes "iterm [[$decoder getITerm] getId]"} \
      $odb::dbWireDecoder_BTERM {lappend shapes "bterm [[$decoder getBTerm] getId]"} \
      $odb::dbWireDecoder_RULE {} \
      default {lappend shapes "opcode $opcode"}
  }
  return $shapes
}

proc eco::hold_rule_wires {} {
  variable held
  set held {}
  if {![env_var_equals ECO_KEEP_ENCODING 1]} {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
        puts "eco: rule [$rule getName] widens [$layer getName], its wires are not held"
        return
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set holder [odb::dbNet_create $block eco_held_[$net getId]]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    lappend held [list $net $copy]
  }
  puts "eco: [llength $held] kept wires of nets with rules held through the route"
}

proc eco::restore_rule_wires {} {
  variable held
  set restored 0
  set changed 0
  foreach entry $held {
    lassign $entry net copy
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
      odb::dbWire_destroy $wire
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
      incr changed
    }
  }
  if {[llength $held]} {
    puts "eco: $restored held wires put back, $changed changed by the router"
  }
  set held {}
}

proc eco::restore_rules {} {
  variable set_aside
  foreach entry $set_aside {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }
  puts "eco: [llength $set_aside] layer spacings of the non-default rules restored"
  set set_aside {}
}

proc eco::route_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A pass ends after route_iterations: a small change converges in a
  # few, and violations that the router may not clear would take it to the
  # flow's 64
  variable route_iterations
  lappend arguments -droute_end_iter $route_iterations
  return [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1] $arguments]
}

# Nets named in the router's DRT-1231 lines, by their pins or their own
# names; the log may escape the brackets of a name
proc eco::nets_in_message {message} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [split $message "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s'\"(),]+} $line] {
      foreach name [lsort -unique [list $word [string map {\\ ""} $word]]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $name]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Signal nets named in the router's report of remaining violations
proc eco::nets_in_report {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while {[gets $stream line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return [dict values $nets]
}

# The router's count of violations after each of its iterations, from its
# output
proc eco::iteration_counts {output} {
  set counts {}
  foreach line [split $output "\n"] {
    if {[regexp {Number of violations = ([0-9]+)} $line -> count]} {
      lappend counts $count
    }
  }
  return $counts
}

# One pass of the detailed route of the nets without wires. A pass can
# stop with DRT-1231 (a pin without an access point) where the router would
# rip up a kept net near a changed one, or end with violations on kept
# wires: the nets so named go into ECO_REROUTE, lose their wires in the
# next pass and are routed there, at most ECO_ROUTE_PASSES passes in all
# (flow/lib/eco.rules.mk runs them). Returns 1 when the pass routed clean.
namespace eval eco {
  variable route_iterations 10
}

proc eco::route_pass {pass} {
  # The error itself reads only "DRT-1231": the pin is named in the
  # router's output, which tee keeps. tee parses its command as a list.
  set failed [catch {tee -variable output [concat log_cmd detailed_route [route_arguments]]} message]
  set counts [iteration_counts $output]
  for {set i 0} {$i < [llength $counts]} {incr i} {
    puts "eco: detailed route pass $pass, iteration $i: [lindex $counts $i] violations"
  }
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [nets_in_message $output]
    set why "DRT-1231"
  } else {
    set violations [drc_count]
    puts "eco: detailed route pass $pass ends with $violations violations"
    if {!$violations} {
      return 1
    }
    set nets [nets_in_report]
    set why "violations"
  }
  if {![llength $nets]} {
    error "eco: no signal net named by the router's $why lines"
  }
  if {$pass >= $::env(ECO_ROUTE_PASSES)} {
    error "eco: $why on [llength $nets] nets after $pass passes"
  }
  set stream [open $::env(ECO_REROUTE) a]
  foreach net $nets {
    puts $stream [$net getName]
    puts "eco: $why on [$net getName], routed again in pass [expr {$pass + 1}]"
  }
  close $stream
  close [open $::env(ECO_AGAIN) w]
  return 0
}

# Routing violations in the router's report
proc eco::drc_count {} {
  set file $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $file]} {
    error "eco: $file not written"
  }
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

# ROUND
# CHANGES is the level's change list, a script of eco::margin, eco::resize,
# eco::split_off, eco::delay_in_front, eco::move_clock_pin and
# eco::qualify_register calls
proc eco::round {changes} {
  variable margins
  set start [clock seconds]
  file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
  foreach name {ECO_SOURCE ECO_FROZEN ECO_CHANGES} {
    if {![env_var_exists_and_non_empty $name]} {
      error "eco: $name not set"
    }
  }
  load_routed $::env(ECO_SOURCE)
  report_figures "ECO, before"
  variable clocks_before [clock_figures "ECO, start"]

  remove_fillers
  set cells [cell_state]
  set pins [net_state]
  log_cmd global_route -start_incremental

  # The change list, then repair of design rules, setup and hold at the
  # level's margins, hold with the LVT delay cells as after the clock tree.
  # Buffers of the start are not removed, so that every start cell stays.
  uplevel #0 $changes
  set ::env(SETUP_SLACK_MARGIN) [dict get $margins setup]
  set ::env(HOLD_SLACK_MARGIN) [dict get $margins hold]
  set ::env(SLEW_MARGIN) [dict get $margins slew]
  set ::env(CAP_MARGIN) [dict get $margins cap]
  set ::env(SKIP_BUFFER_REMOVAL) 1
  dict for {kind value} $margins {
    puts "eco: $kind margin $value"
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set listed [cell_state]
  repair_design_helper
  set designed [cell_state]
  repair_timing_helper -setup -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
  set set_up [cell_state]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing_helper -hold -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  report_figures "ECO, after repair, changed nets unextracted"
  cell_causes $listed [list "design rule repair" $designed "setup repair" $set_up \
    "hold repair" [cell_state]]
  write_step eco_1_repair

  legalise $cells
  set changes [changes $cells]
  write_frozen $changes

  set rerouted [destroy_changed_wires $cells $pins]
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  write_record $changes [lsort $rerouted]
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  write_step eco_2_place
  puts "eco: placement step done in [expr {[clock seconds] - $start}] s"
}

# ROUTE
# One route pass from eco_2_place.odb (flow/lib/eco_route.tcl): the nets
# that earlier passes named lose their wires; on a clean route, fill and
# 6_1_fill.odb.
proc eco::route {} {
  set start [clock seconds]
  foreach name {ECO_CHANGES ECO_REROUTE ECO_AGAIN ECO_PASS ECO_ROUTE_PASSES} {
    if {![env_var_exists_and_non_empty $name]} {
      error "eco: $name not set"
    }
  }
  set pass $::env(ECO_PASS)
  log_cmd read_db $::env(RESULTS_DIR)/eco_2_place.odb
  set block [ord::get_db_block]
  set named {}
  if {[file exists $::env(ECO_REROUTE)]} {
    set stream [open $::env(ECO_REROUTE)]
    set named [lsort -unique [split [string trim [read $stream]] "\n"]]
    close $stream
  }
  foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $::env(ECO_REROUTE) names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: route pass $pass, [llength $named] nets named by earlier passes"
  if {[keep_routed_wires]} {
    set_aside_rules
    hold_rule_wires
    set clean [route_pass $pass]
    restore_rules
    restore_rule_wires
    if {!$clean} {
      puts "eco: route pass $pass leaves work for pass [expr {$pass + 1}]"
      return
    }
  } else {
    puts "eco: no net to route"
    close [open $::env(REPORTS_DIR)/5_route_drc.rpt w]
  }
  if {![design_is_routed]} {
    error "eco: design has unrouted nets"
  }
  set stream [open $::env(ECO_CHANGES) a]
  foreach name $named {
    puts $stream "net_rerouted\t$name\t\trouter, pass $pass"
  }
  close $stream
  puts "eco: [llength $named] more nets rerouted on the router's word"
  write_step eco_3_route

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
  # Written whatever WRITE_ODB_AND_SDC_EACH_STAGE says: the final report
  # reads it
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: route pass $pass done in [expr {[clock seconds] - $start}] s"
}
