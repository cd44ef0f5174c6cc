source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set own [list]
foreach inst [all_registers -cells] {
  set m [get_property $inst ref_name]
  if {$m ne "lpm_fe" && $m ne "lpm_stage"} { lappend own $inst }
}
puts "own sequential cells [llength $own]"
report_checks -path_delay max -from $own -to $own -format end -group_path_count 1
report_checks -path_delay max -from $own -to $own -fields {slew cap} -digits 1
report_checks -path_delay max -to [all_outputs] -format end
report_checks -path_delay max -from [all_inputs] -to $own -format end
