# Setup and hold at the slow corner on a placed database, with wire
# parasitics estimated from placement, in the flow's environment. Prints the
# worst paths of each kind and the global-route overflow when ROUTE_ESTIMATE
# is 1.
foreach variable {ODB SCRIPTS_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "placed_timing: set $variable"
  }
}
if {![file readable $::env(ODB)]} {
  error "placed_timing: cannot read $::env(ODB)"
}
source $::env(SCRIPTS_DIR)/load.tcl
set sdc [file rootname $::env(ODB)].sdc
load_design [file tail $::env(ODB)] [file tail $sdc]
estimate_parasitics -placement

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup]]
puts [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
puts [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold]]
set failing [sta::endpoint_violation_count max]
puts "setup_violating_endpoints $failing"

# PATH CLASSES
# Worst setup slack and failing endpoints of each class of path
proc class_row {name args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $paths]} {
    puts [format "class %-22s no paths" $name]
    return
  }
  set worst 1e30
  set failing 0
  foreach path $paths {
    set slack [$path slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "class %-22s worst %8.1f ps  failing %5d of %5d endpoints" $name \
    [sta::time_sta_ui $worst] $failing [llength $paths]]
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set banks [get_cells -quiet -filter "ref_name =~ fake*" *]
set flop_data [all_registers -edge_triggered -data_pins]
puts "\n--- path classes, setup at the slow corner"
class_row register_to_register -from [all_registers -clock_pins] -to $flop_data
set scan_enable [get_ports -quiet scan_en]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
class_row input_to_register -from $inputs -to $flop_data
if {[llength $scan_enable]} {
  class_row scan_enable -from $scan_enable
}
class_row register_to_output -to [all_outputs]
if {[llength $gates]} {
  class_row clock_gate_enable -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
}
if {[llength $banks]} {
  class_row macro_input -to [get_pins -of_objects $banks -filter "direction == input"]
  class_row macro_output -through [get_pins -of_objects $banks -filter "direction == output"]
}

# WORST PATHS BY KIND
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format end
puts "\n--- worst path"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
if {[llength $banks]} {
  puts "\n--- worst path into each kind of macro input"
  set kinds {}
  foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} kind
    dict lappend kinds $kind $pin
  }
  dict for {kind pins} $kinds {
    report_checks -path_delay max -to $pins -digits 1 -format end -group_path_count 1
  }
  report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] \
    -digits 1
  puts "\n--- worst path out of a macro"
  report_checks -path_delay max -through [get_pins -of_objects $banks -filter "direction == output"] \
    -digits 1
}
puts "\n--- worst input and output paths"
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3
puts "\n--- worst hold"
report_checks -path_delay min -format end -group_path_count 5

if {[info exists ::env(ROUTE_ESTIMATE)] && $::env(ROUTE_ESTIMATE)} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  utl::redirectStringBegin
  global_route -allow_congestion -verbose
  set route_log [utl::redirectStringEnd]
  if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> \
    horizontal vertical overflow]} {
    error "placed_timing: no overflow total in the global router's report"
  }
  puts "\n--- global route"
  foreach line [split $route_log "\n"] {
    if {[regexp {^(Layer +Resource|M\d +\d|Total +\d)} $line]} {
      puts $line
    }
  }
  puts "route_overflow $overflow"
}
