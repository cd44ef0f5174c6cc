source [file join $::env(PROJECT_ROOT) flow lib floorplan.tcl]

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy

# BANKS
# Four banks in a north row and four in a south row, each row two facing
# pairs: an MY bank with its pins east and an R0 bank with its pins west, pins
# towards the gap between them. The backs of the middle two banks abut. The
# west and east strips keep the ring-in and ring-out registers clear of the
# banks.
set bank fakeram_256x64
set strip 15.0
lassign [master_size $bank] bank_w bank_h
set site [site_width]
set step [row_track_step M4]

set west [snap_up [expr {$die_lx + $strip}] $core_lx $site]
set east [snap_down [expr {$die_ux - $strip}] $core_lx $site]
set gap [expr {($east - $west - 4 * $bank_w) / 2}]
set gap [snap_down $gap 0 $site]
set columns [list \
  [list $west MY] \
  [list [expr {$west + $bank_w + $gap}] R0] \
  [list [expr {$west + 2 * $bank_w + $gap}] MY] \
  [list [expr {$west + 3 * $bank_w + 2 * $gap}] R0]]

# Flush with the core's lower and upper edges, on rows and M4 tracks. The
# north banks end less than a row below the core's top.
set south_y $core_ly
set north_y [snap_down [expr {$core_uy - $bank_h}] $core_ly $step]

set banks [instances_of $bank]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] instances of $bank, 8 expected"
}
foreach name $banks slot {0 1 2 3 4 5 6 7} {
  lassign [lindex $columns [expr {$slot % 4}]] x orient
  set y [expr {$slot < 4 ? $north_y : $south_y}]
  place_block $name $x $y $orient
}
puts [format "floorplan: bank gap %.3f um, centre band %.3f um" $gap \
  [expr {$north_y - $south_y - $bank_h}]]

# RING AND RETURN PINS
# Ring on M4 and return bus on M6, both at twice the track pitch. The ring is
# centred on the edge, level with the centre band where its registers feed
# the lane logic. The return bus takes the ends of the edge, beside the bank
# rows, and crosses the banks on M6: centred, its registers shared the west
# strip with the ring-in registers and filled it to over 90% (run
# stage-grt-1). The same slots serve the west and east edges, so ring_out[i]
# lines up with ring_in[i] of the next stage, and ret_out[i] with ret_in[i]
# of the previous one. M6 slots skip the grid's M6 straps.
set m6_keepouts [strap_bands M6 $core_ly $core_uy 0.128]
set middle [expr {($die_ly + $die_uy) / 2}]
set ring_in [port_bits ring_in]
set ring_out [port_bits ring_out]
set ring_slots [slots_around [pin_slots M4 west {}] $middle [llength $ring_in]]
set return_slots [slots_at_ends [pin_slots M6 west $m6_keepouts] [llength $ring_in]]
place_side_pins $ring_in M4 west $ring_slots
place_side_pins $ring_out M4 east $ring_slots
place_side_pins [port_bits ret_out] M6 west $return_slots
place_side_pins [port_bits ret_in] M6 east $return_slots

# SOUTH PINS
# Clock at the middle of the south edge, the config bus west of it, reset,
# ring position and scan east of it, on M5 clear of the M5 straps
set m5_keepouts [strap_bands M5 $core_lx $core_ux 0.096]
set south_slots [pin_slots M5 south $m5_keepouts]
set clock_x [nearest_slot $south_slots [expr {($die_lx + $die_ux) / 2}]]
set config [lreverse [ports_of {cfg_vld cfg_addr cfg_wdata}]]
set control [ports_of {rst_n stage_id scan_en scan_in scan_out}]
place_side_pins clk M5 south [list $clock_x]
place_side_pins $config M5 south [slots_beside $south_slots $clock_x [llength $config] -1]
place_side_pins $control M5 south [slots_beside $south_slots $clock_x [llength $control] 1]

# BOUNDARY REGISTERS
# Every path between partitions starts and ends next to the channel: ring-in
# and return registers stay within 13 um of the west edge, ring-out registers
# within 13 um of the east edge. The ring registers sit level with the
# centre band and 4 um beyond it, the return registers in the strips beside
# the bank rows, each half next to its pins. Each strip takes the port
# buffers of its ports too.
buffer_all_ports
# The return wires cross the partition, 118 um on M6 from the east pins to
# the west strip, in one span, so their port buffers are BUFx4f (Stage
# partition, Return feedthrough).
set long_driver [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach inst [port_buffers [port_bits ret_in]] {
  $inst setDoNotTouch 0
  $inst swapMaster $long_driver
  $inst setDoNotTouch 1
}
puts "floorplan: [llength [port_buffers [port_bits ret_in]]] return input buffers are BUFx4f"
set band [list [expr {$south_y + $bank_h - 4.0}] [expr {$north_y + 4.0}]]
set ring_in_group [concat [port_registers $ring_in] [port_buffers $ring_in]]
set ring_out_group [concat [port_registers $ring_out] [port_buffers $ring_out]]
confine_to_strip ring_in_registers west 13.0 $ring_in_group $band
confine_to_strip ring_out_registers east 13.0 $ring_out_group $band
set return_out [port_bits ret_out]
set half [expr {[llength $return_out] / 2}]
foreach name {south_return_registers north_return_registers} \
    bits [list [lrange $return_out 0 [expr {$half - 1}]] [lrange $return_out $half end]] \
    span [list [list $core_ly [lindex $band 0]] [list [lindex $band 1] $core_uy]] {
  set returns [port_registers $bits]
  confine_to_strip $name west 13.0 \
    [concat $returns [clock_gates_of $returns] [port_buffers $bits]] $span
}

check_all_pins_placed
