# ECO_SOURCE is the results folder of the routed variant. ECO_DESTROY_NETS
# names nets whose wires go as well, such as one that an earlier round's
# router named in DRT-1231.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_ROOT) flow lib clock.tcl]

namespace eval eco {
  # DRT-1231 rounds before the round gives up
  variable access_retries 3
}

# LOADING
proc eco::load_routed {} {
  set source $::env(ECO_SOURCE)
  set stem [expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "6_final"}]
  foreach extension {odb sdc spef} {
    if {![file exists $source/$stem.$extension]} {
      error "eco: $source/$stem.$extension not found"
    }
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $source/$stem.odb
  log_cmd read_sdc $source/$stem.sdc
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
    log_cmd read_spef -corner $name $source/$stem.spef
  }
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
  set count 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $now $name]}]
    # A clock net keeps its wires unless its pins changed: the tree's
    # double-spaced nets rerouted with the rest ended in spacing and short
    # violations (stage-eco-1)
    if {!$touched && [$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: [dict size $changed] new, resized or moved cells, wires of $count nets destroyed, $kept clock nets kept"
}

# Names as the database and the router's log write them, brackets escaped,
# so they are split on spaces rather than read as a Tcl list
proc eco::destroy_named_wires {} {
  if {![env_var_exists_and_non_empty ECO_DESTROY_NETS]} {
    return
  }
  set block [ord::get_db_block]
  foreach name [regexp -all -inline {\S+} $::env(ECO_DESTROY_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: ECO_DESTROY_NETS names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of $name destroyed (ECO_DESTROY_NETS)"
  }
}

# ROUTING
proc eco::route_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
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

# An ECO's detailed route can stop with DRT-1231 (a pin without an access
# point) on a net that was not touched; that net's wires go too, and the
# router runs again
proc eco::route_changed {} {
  variable access_retries
  set arguments [route_arguments]
  for {set round 0} {1} {incr round} {
    # The error itself reads only "DRT-1231": the pin is named in the
    # router's output, which tee keeps. tee parses its command as a list.
    if {![catch {tee -variable output [concat log_cmd detailed_route $arguments]} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $round >= $access_retries} {
      error $message
    }
    set nets [nets_in_message $output]
    if {![llength $nets]} {
      error "eco: no net found in the router's DRT-1231 lines"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231, wires of [$net getName] destroyed; naming it in ECO_DESTROY_NETS saves this route next time"
    }
  }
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
proc eco::round {} {
  set start [clock seconds]
  file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
  load_routed
  report_figures "ECO, before"

  remove_fillers
  set cells [cell_state]
  set pins [net_state]
  log_cmd global_route -start_incremental

  # Repair of design rules, then setup, then hold, which may use the LVT
  # delay cells as after the clock tree. The round reads the extracted
  # layout, so it repairs to the constraints' own uncertainty with no margin
  # beyond it (ECO_SETUP_MARGIN and ECO_HOLD_MARGIN, 0 ps unless given): the
  # flow's 15 ps hold margin stands for the drift from estimated to
  # extracted parasitics, which an extracted layout does not have, and gave
  # 275 hold buffers in stage-eco-1.
  set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
  set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
  puts "eco: setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  repair_design_helper
  repair_timing_helper -setup -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing_helper -hold -max_buffer_percent $::env(BACKEND_MAX_BUFFER_PERCENT)
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  report_figures "ECO, after repair, changed nets unextracted"

  legalise $cells
  destroy_changed_wires $cells $pins
  destroy_named_wires
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  route_changed
  if {![design_is_routed]} {
    error "eco: design has unrouted nets"
  }
  set violations [drc_count]
  puts "eco: $violations routing violations after detailed route"

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
  if {$violations} {
    log_cmd write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "eco: $violations routing violations, see $::env(REPORTS_DIR)/5_route_drc.rpt"
  }
  # Written whatever WRITE_ODB_AND_SDC_EACH_STAGE says: the final report
  # reads them
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  puts "eco: round done in [expr {[clock seconds] - $start}] s"
}
