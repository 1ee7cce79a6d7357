# Channel partition floorplan

source $::env(RTM_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set centre [expr {$width / 2.0}]

# lay out the stitch pin slots
# A group holds 137 slots at 8 M5 tracks: wires 0 to 67, the forwarded
# clock, then wires 68 to 135. The TX group is centred under the west half.
# RX wire k sits at width - x of TX wire k, so a copy turned by 180 degrees
# puts every TX pin on the RX pin of the same wire.
# Hooks run inside a procedure, so the slot geometry is kept in globals.
set ::rtm_width $width
set ::rtm_stitch_pitch 0.384
set clock_slot 68
set ::rtm_first_slot [rtm_m5_track [expr {$width / 4.0 - $clock_slot * 0.384}]]

proc tx_slot_x { slot } {
  return [format %.3f [expr {$::rtm_first_slot + $slot * $::rtm_stitch_pitch}]]
}

proc wire_x { wire } {
  set slot [expr {$wire < 68 ? $wire : $wire + 1}]
  return [tx_slot_x $slot]
}

proc mirror_x { x } {
  return [format %.3f [expr {$::rtm_width - $x}]]
}

# place the stitch wires on the outer edge
for { set wire 0 } { $wire < 136 } { incr wire } {
  rtm_place_pin "stitch_tx_data\[$wire\]" [wire_x $wire] south
  rtm_place_pin "stitch_rx_data\[$wire\]" [mirror_x [wire_x $wire]] south
}
rtm_place_pin tx_fwd_clk [tx_slot_x $clock_slot] south
rtm_place_pin rx_fwd_clk [mirror_x [tx_slot_x $clock_slot]] south

# place the slice data above its wire
# TX data bit b enters above TX wire b. Above RX wire w sit the unshifted
# data bit w, with the wire's forced-bad input and mask output on either
# side, three M5 tracks apart.
set side_offset 0.144
for { set bit 0 } { $bit < 128 } { incr bit } {
  rtm_place_pin "tx_slice_data\[$bit\]" [wire_x $bit] north
  rtm_place_pin "rx_slice_data\[$bit\]" [mirror_x [wire_x $bit]] north
}
for { set wire 0 } { $wire < 136 } { incr wire } {
  set x [mirror_x [wire_x $wire]]
  rtm_place_pin "cfg_force_bad\[$wire\]" [expr {$x - $side_offset}] north
  rtm_place_pin "sts_bad_mask\[$wire\]" [expr {$x + $side_offset}] north
}

# place clock, reset and controls at the centre
# core_clk takes the M5 track nearest the centre line. TX controls and
# scan inputs lie west of it, FIFO controls and status east of it.
set clock_x [rtm_m5_track $centre]
rtm_place_pin core_clk $clock_x north
set west_controls [concat gate_enable core_rst_n scan_mode scan_en \
  [rtm_bits scan_in 4] cfg_tx_broadcast [rtm_bits cfg_tx_mode 2]]
rtm_place_row $west_controls [expr {$clock_x - $side_offset}] -$side_offset north
set east_controls [concat wake_request [rtm_bits scan_out 4] \
  fifo_rd_en fifo_run fifo_stop_arm [rtm_bits fifo_level 4] \
  fifo_overflow fifo_underflow sts_rx_ready sts_train_done]
rtm_place_row $east_controls [expr {$clock_x + $side_offset}] $side_offset north

# place the lane map load beside TX wire 0
set map_pins {cfg_map_start cfg_map_shift cfg_map_bit}
rtm_place_row $map_pins [expr {[wire_x 0] - 2 * $side_offset}] -$side_offset north

# place the error count readout beside RX wire 0
set count_pins [concat [rtm_bits cfg_count_index 8] [rtm_bits sts_error_count 8] \
  [rtm_bits sts_bad_count 8]]
rtm_place_row $count_pins [expr {[mirror_x [wire_x 0]] + 2 * $side_offset}] \
  $side_offset north

# guide the density of the east half
# The receive side holds about three quarters of the flops. A partial
# blockage caps the density of the east half above the RX front end at 45%,
# so the FIFO storage and the error counters spread west along the inner
# edge. The placer scales its own target density by the blockage's, hence
# the division.
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set front_end_top [expr {[ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core dy]] / 3.0}]
set east_cap [expr {round(45.0 / $::env(PLACE_DENSITY))}]
create_blockage -region [list $centre $front_end_top $core_right $core_top] -max_density $east_cap

# check that every signal port has a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 9002 "port [$bterm getName] has no place in the floorplan"
  }
}
