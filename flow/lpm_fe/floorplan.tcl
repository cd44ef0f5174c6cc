source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy

# REISSUE FIFOS
# Three macros a lane. Lanes 0 and 1 form the south row and lanes 2 and 3 the
# north row, as the lane bits rise from south to north on the east edge. In a
# row, MY macros (pins east) and R0 macros (pins west) face each other across
# three channels, backs abutting:
#   a0 MY | a1 R0  a2 MY | b0 R0  b1 MY | b2 R0
# The east strip stays free of macros for the lane-out and return registers.
set fifo fakeregfile_64x64
set east_strip 15.0
set west_margin 5.0
lassign [master_size $fifo] fifo_w fifo_h
set site [site_width]
set step [row_track_step M4]

set west [snap_up [expr {$core_lx + $west_margin}] $core_lx $site]
set east [snap_down [expr {$die_ux - $east_strip}] $core_lx $site]
set channel [snap_down [expr {($east - $west - 6 * $fifo_w) / 3}] 0 $site]
set columns {}
set x $west
foreach orient {MY R0 MY R0 MY R0} {
  lappend columns [list $x $orient]
  set x [expr {$x + $fifo_w + ($orient eq "MY" ? $channel : 0)}]
}

set south_y $core_ly
set north_y [snap_down [expr {$core_uy - $fifo_h}] $core_ly $step]

set fifos [instances_of $fifo]
if {[llength $fifos] != 12} {
  error "floorplan: [llength $fifos] instances of $fifo, 12 expected"
}
foreach name $fifos slot {0 1 2 3 4 5 6 7 8 9 10 11} {
  lassign [lindex $columns [expr {$slot % 6}]] x orient
  set y [expr {$slot < 6 ? $south_y : $north_y}]
  place_block $name $x $y $orient
}
puts [format "floorplan: FIFO channel %.3f um, east strip %.3f um, centre band %.3f um" \
  $channel [expr {$die_ux - $x - $fifo_w}] [expr {$north_y - $south_y - $fifo_h}]]

# LANE AND RETURN PINS
# The east edge takes the slots of a stage's west edge: lane_out on M4 where
# ring_in lands, centred, and ret_in on M6 where ret_out leaves, at the ends.
set m6_keepouts [strap_bands M6 $core_ly $core_uy 0.128]
set middle [expr {($die_ly + $die_uy) / 2}]
set lanes [port_bits lane_out]
set return_ports [port_bits ret_in]
place_side_pins $lanes M4 east [slots_around [pin_slots M4 east {}] $middle [llength $lanes]]
place_side_pins $return_ports M6 east \
  [slots_at_ends [pin_slots M6 east $m6_keepouts] [llength $return_ports]]

# KEY PORTS
# Both key ports on the west edge on M4, port 0 south of port 1, each with its
# credit and ready outputs beside it
set key_ports {}
foreach port {key0 key1} {
  lappend key_ports {*}[ports_of [list ${port}_crd ${port}_rdy ${port}_vld ${port}_af \
    ${port}_tsel ${port}_tag ${port}_key]]
}
place_side_pins $key_ports M4 west \
  [slots_around [pin_slots M4 west {}] $middle [llength $key_ports]]

# SOUTH PINS
set m5_keepouts [strap_bands M5 $core_lx $core_ux 0.096]
set south_slots [pin_slots M5 south $m5_keepouts]
set clock_x [nearest_slot $south_slots [expr {($die_lx + $die_ux) / 2}]]
set config [lreverse [ports_of {cfg_vld cfg_addr cfg_wdata}]]
set control [ports_of {rst_n fence_done scan_en scan_in scan_out}]
place_side_pins clk M5 south [list $clock_x]
place_side_pins $config M5 south [slots_beside $south_slots $clock_x [llength $config] -1]
place_side_pins $control M5 south [slots_beside $south_slots $clock_x [llength $control] 1]

# BOUNDARY REGISTERS
# Lane-out and return registers stay within 13 um of the east edge, the key
# input, credit and ready registers within 13 um of the west edge. Lane-out
# registers are fed from the arbiter, so they sit level with the centre band;
# return registers feed the FIFO channels in both rows and take the whole
# height. Each strip takes the port buffers of its ports too.
buffer_all_ports
set band [list [expr {$south_y + $fifo_h + 2.0}] [expr {$north_y - 2.0}]]
set returns [port_registers $return_ports]
confine_to_strip lane_out_registers east 13.0 \
  [concat [port_registers $lanes] [port_buffers $lanes]] $band
confine_to_strip return_registers east 13.0 \
  [concat $returns [clock_gates_of $returns] [port_buffers $return_ports]]
confine_to_strip key_registers west 13.0 \
  [concat [port_registers $key_ports] [port_buffers $key_ports]]

check_all_pins_placed
