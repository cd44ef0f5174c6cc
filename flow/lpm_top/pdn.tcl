source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]
source [file join $::env(PROJECT_ROOT) flow lpm_top outline.tcl]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [master_size lpm_fe] fe_w fe_h
lassign [master_size lpm_stage] stage_w stage_h
set plan [top_plan::outline $fe_w $stage_w $stage_h]
set pitch $top_plan::strap_pitch

# pdngen's offset is the centre of the first strap of a pair, VSS first,
# counted from the core's lower left.
proc strap_offset {low width origin} {
  return [expr {$low + $width / 2 - $origin}]
}

# Lowest edge of a master's supply pin shapes on a layer, in um from its origin
proc supply_pin_low {master net layer} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $net]
  if {$mterm eq "NULL"} {
    error "pdn: $master has no $net pin"
  }
  set low {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend low [to_um [$box yMin]]
      }
    }
  }
  if {![llength $low]} {
    error "pdn: $master has no $net pin on $layer"
  }
  return [tcl::mathfunc::min {*}$low]
}

# PARTITION STRAP PHASE
# The top's M6 straps lie in line with the partitions' M6 straps, so in the
# margins they keep to the same y bands. Both partitions must put their pairs
# at the same height, VSS below VDD.
set row_y [dict get $plan y]
set m6_width 0.288
set m6_spacing 0.096
set phases {}
foreach master {lpm_fe lpm_stage} {
  set vss [supply_pin_low $master VSS M6]
  set vdd [supply_pin_low $master VDD M6]
  if {abs($vdd - $vss - $m6_width - $m6_spacing) > 0.001} {
    error "pdn: $master M6 pairs are not VSS then VDD $m6_spacing um apart ($vss, $vdd)"
  }
  set offset [strap_offset [expr {$row_y + $vss}] $m6_width $core_ly]
  lappend phases [expr {$offset - floor($offset / $pitch) * $pitch}]
}
if {abs([lindex $phases 0] - [lindex $phases 1]) > 0.001} {
  error "pdn: the front end's and the stage's M6 straps are out of phase: $phases"
}
set m6_offset [lindex $phases 0]

# TOP GRID
# M1 and M2 rails on the rows. M5 and M6 straps feed the south strip and the
# margins (pdn_post.tcl takes the M6 straps out of the channels); M7 straps
# cross every partition's M6 straps and reach the M8 and M9 mesh, which
# carries the supply alone and holds the bump pins. The M5 and M7 pairs start
# at one edge, so that one of each lies in both margins. M8 and M9 pairs
# stand at the strap pitch at the layers' greatest width (2 um), 37% of
# each layer for each rail (Top-level floorplan, Power grid).
set pair_low [dict get $plan pair_low]
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset [strap_offset $pair_low 0.12 $core_lx]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch \
  -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $pitch \
  -offset [strap_offset $pair_low 0.544 $core_lx]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.7 -pitch $pitch -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.7 -pitch $pitch -offset 1.35
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays from M6 up break the cut spacing rules (V6 and V7 at
# 45 nm, V8 at 57 nm), so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are the M6 straps. Over each partition the M7 pairs
# stand at half the top's pitch, so that no point of a partition's M6 strap
# lies more than 1.35 um from an M7 via (Top-level floorplan, Power grid).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lpm_fe lpm_stage} \
  -halo {0.5 0.5 0.5 0.5} -starts_with GROUND
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 \
  -pitch [expr {$pitch / 2}] -offset 1.35
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
