# PLAN
# Read by config.mk through tclsh (die and core) and by the floorplan, grid
# and clock scripts in OpenROAD. Sizes are in um.
namespace eval top_plan {
  # MARGINS
  variable west_margin  4.0    ;# key-port buffers
  variable east_margin  9.0    ;# result registers and the U-turn; at 6 um its vertical jogs overflowed M5 and M7 at global route (run t4)
  variable channel      6.0    ;# least channel between partitions
  variable south_strip 14.0    ;# AHB, command queue, config stations
  variable north_margin 1.0
  variable core_inset   0.54   ;# two rows
  variable halo         1.08   ;# rows kept clear of a partition's edge

  # GRIDS
  # x on sites (0.054) and M5 tracks (0.048), so the partitions' south pins
  # land on the top's M5 tracks; y on M4 (0.048) and M6 (0.064) tracks, so
  # the ring and return pins land on the top's tracks.
  variable site   0.054
  variable row    0.27
  variable x_step 0.432
  variable y_step 0.192

  # STRAPS
  # M5 and M7 strap pairs share pitch and lower edge, so that each margin
  # holds one VSS and VDD pair of both.
  variable strap_pitch 5.4
  variable m5_pair [expr {2 * 0.12 + 0.072}]
  variable m7_pair [expr {2 * 0.544 + 0.096}]
}

proc top_plan::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc top_plan::snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Lower edge of the first strap pair at or right of x, for pairs at
# low + k * pitch
proc top_plan::pair_at_or_after {x low} {
  variable strap_pitch
  set k [expr {ceil(($x - $low) / $strap_pitch - 1e-9)}]
  return [expr {$low + $k * $strap_pitch}]
}

# Outline of the row of five partitions: FE at the west, then four stages
proc top_plan::outline {fe_width stage_width height} {
  variable west_margin
  variable east_margin
  variable channel
  variable south_strip
  variable north_margin
  variable core_inset
  variable halo
  variable site
  variable row
  variable x_step
  variable y_step
  variable m7_pair

  # PARTITIONS
  set y [snap_up $south_strip $y_step]
  set fe_x [snap_up $west_margin $x_step]
  set x [snap_up [expr {$fe_x + $fe_width + $channel}] $x_step]
  set stage_x {}
  set channels [list [expr {$x - $fe_x - $fe_width}]]
  for {set k 0} {$k < 4} {incr k} {
    lappend stage_x $x
    set next [snap_up [expr {$x + $stage_width + $channel}] $x_step]
    if {$k < 3} {
      lappend channels [expr {$next - $x - $stage_width}]
    }
    set x $next
  }
  set row_end [expr {[lindex $stage_x end] + $stage_width}]

  # DIE AND CORE
  # Rows span the south strip and both margins; the core ends at the
  # partitions' north edge.
  set core_lx $core_inset
  set core_ly $core_inset
  set core_uy [expr {$core_ly + [snap_up [expr {$y + $height - $core_ly}] $row]}]
  set die_uy [snap_up [expr {$y + $height + $north_margin}] $y_step]

  # The M7 pair sits in the middle of the west margin's rows. The die grows
  # until the east margin's rows hold a pair too.
  set west_rows [expr {$fe_x - $halo - $core_lx}]
  if {$west_rows < $m7_pair} {
    error "outline: west margin rows of $west_rows um hold no strap pair"
  }
  set pair_low [expr {$core_lx + ($west_rows - $m7_pair) / 2}]
  set die_ux [snap_up [expr {$row_end + $east_margin}] $x_step]
  while 1 {
    set core_ux [expr {$core_lx + [snap_down [expr {$die_ux - $core_inset - $core_lx}] $site]}]
    set first [pair_at_or_after [expr {$row_end + $halo}] $pair_low]
    if {$first + $m7_pair <= $core_ux} {
      break
    }
    set die_ux [expr {$die_ux + $x_step}]
  }

  return [dict create \
    die [list 0 0 $die_ux $die_uy] \
    core [list $core_lx $core_ly $core_ux $core_uy] \
    y $y fe_x $fe_x stage_x $stage_x channels $channels \
    pair_low $pair_low east_margin [expr {$die_ux - $row_end}]]
}

# SIZE of a macro in a LEF file
proc top_plan::lef_size {path macro} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "MACRO\\s+$macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
    error "outline: no SIZE of $macro in $path"
  }
  return [list $width $height]
}

# tclsh outline.tcl FE_LEF STAGE_LEF prints DIE_AREA and CORE_AREA for make
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  if {[llength $argv] != 2} {
    puts stderr "usage: outline.tcl FE_LEF STAGE_LEF"
    exit 1
  }
  lassign [top_plan::lef_size [lindex $argv 0] lpm_fe] fe_width fe_height
  lassign [top_plan::lef_size [lindex $argv 1] lpm_stage] stage_width stage_height
  if {abs($fe_height - $stage_height) > 1e-6} {
    puts stderr "outline: front end $fe_height um and stage $stage_height um tall differ"
    exit 1
  }
  set plan [top_plan::outline $fe_width $stage_width $stage_height]
  puts [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
    {*}[dict get $plan die] {*}[dict get $plan core]]
}
