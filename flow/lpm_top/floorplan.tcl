source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]
source [file join $::env(PROJECT_ROOT) flow lpm_top outline.tcl]

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy

# OUTLINE
# The die in config.mk came from the partitions' LEF; the plan is made again
# from the masters read here, and both must agree.
lassign [master_size lpm_fe] fe_w fe_h
lassign [master_size lpm_stage] stage_w stage_h
if {abs($fe_h - $stage_h) > 1e-6} {
  error "floorplan: front end $fe_h um and stage $stage_h um tall differ"
}
set plan [top_plan::outline $fe_w $stage_w $stage_h]
foreach key {die core} actual [list [die_box] [core_box]] {
  foreach want [dict get $plan $key] have $actual {
    if {abs($want - $have) > 0.001} {
      error "floorplan: $key is $actual, the outline gives [dict get $plan $key]"
    }
  }
}
set row_y [dict get $plan y]
set fe_x [dict get $plan fe_x]
set stage_x [dict get $plan stage_x]

# PARTITIONS
# One row west to east, all R0, on one y above the south strip
set fe [instances_of lpm_fe]
set stages [instances_of lpm_stage]
if {[llength $fe] != 1 || [llength $stages] != 4} {
  error "floorplan: [llength $fe] front ends and [llength $stages] stages, 1 and 4 expected"
}
place_block $fe $fe_x $row_y R0
foreach name $stages x $stage_x {
  place_block $name $x $row_y R0
}
set row_end [expr {[lindex $stage_x end] + $stage_w}]
puts [format "floorplan: channels %s um, west margin %.3f um, east margin %.3f um, south strip %.3f um" \
  [lmap c [dict get $plan channels] {format %.3f $c}] $fe_x [dict get $plan east_margin] $row_y]

# ROWS
# Beside the partitions, rows stay only in the west and east margins, so the
# channels hold the ring and return wires alone.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set block [ord::get_db_block]
set keep [list [list $core_lx [expr {$fe_x - $halo_x}]] [list [expr {$row_end + $halo_x}] $core_ux]]
set site_w [site_width]
set cut 0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  if {[lindex $box 3] <= $row_y - $halo_y} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  foreach span $keep index {0 1} {
    lassign $span low high
    set start [snap_up $low [to_um $origin_x] $site_w]
    set count [expr {int(floor(($high - $start) / $site_w + 1e-9))}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$index $site [to_dbu $start] $origin_y $orient \
        $direction $count $spacing
    }
  }
  incr cut
}
puts "floorplan: $cut rows beside the partitions kept in the margins only"

# KEY PORTS
# Each key port pin faces the front end's pin of the same name across the
# west margin, so every key bit runs straight on M4 through its buffer.
set fe_inst [$block findInst $fe]
set fe_master [$fe_inst getMaster]
set key_ports {}
set key_slots {}
foreach port [ports_of {key0_vld key0_key key0_tag key0_tsel key0_af key0_crd key0_rdy
                        key1_vld key1_key key1_tag key1_tsel key1_af key1_crd key1_rdy}] {
  set mterm [$fe_master findMTerm $port]
  if {$mterm eq "NULL"} {
    error "floorplan: lpm_fe has no pin $port"
  }
  set box [box_um [$mterm getBBox]]
  lappend key_ports $port
  lappend key_slots [expr {$row_y + ([lindex $box 1] + [lindex $box 3]) / 2}]
}
place_side_pins $key_ports M4 west $key_slots

# RESULT LANES
# East edge on M4, below the ring band where the U-turn runs, close to the
# result registers in the east margin
set results [ports_of {res0_vld res0_tag res0_leaf res0_status res1_vld res1_tag res1_leaf res1_status
                       res2_vld res2_tag res2_leaf res2_status res3_vld res3_tag res3_leaf res3_status}]
set result_centre [expr {$row_y + 15.0}]
place_side_pins $results M4 east [slots_around [pin_slots M4 east {}] $result_centre [llength $results]]

# SOUTH PINS
# The clock at the middle of the south edge, the AHB-Lite port with its clock
# and reset west of it, the core reset, scan enable and the top's own chains
# east of it; on M5, clear of the top's M5 straps
set strap_bands {}
set pair $top_plan::m5_pair
for {set x [dict get $plan pair_low]} {$x < $core_ux} \
  {set x [expr {$x + $top_plan::strap_pitch}]} {
  lappend strap_bands [list [expr {$x - 0.096}] [expr {$x + $pair + 0.096}]]
}
set south_slots [pin_slots M5 south $strap_bands]
set clock_x [nearest_slot $south_slots [expr {($die_lx + $die_ux) / 2}]]
set fabric [lreverse [ports_of {hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready
                                ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp}]]
set control {rst_n scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_side_pins clk M5 south [list $clock_x]
set fabric_slots [slots_beside $south_slots $clock_x [llength $fabric] -1]
place_side_pins $fabric M5 south $fabric_slots
set control_slots [slots_beside $south_slots $clock_x [llength $control] 1]
place_side_pins $control M5 south $control_slots

# A partition's chain enters and leaves at top pins right below its own scan
# pins, so the scan wires cross only the south strip.
set used [list $clock_x {*}$fabric_slots {*}$control_slots]
foreach chain {2 3 4 5 6} inst [list $fe {*}$stages] {
  set inst_x [to_um [lindex [[$block findInst $inst] getOrigin] 0]]
  set master [[$block findInst $inst] getMaster]
  foreach direction {in out} {
    set box [box_um [[$master findMTerm scan_$direction] getBBox]]
    set free [lmap slot $south_slots {expr {$slot in $used ? [continue] : $slot}}]
    set slot [nearest_slot $free [expr {$inst_x + ([lindex $box 0] + [lindex $box 2]) / 2}]]
    place_side_pins "scan_${direction}\[$chain\]" M5 south [list $slot]
    lappend used $slot
  }
}

check_all_pins_placed
