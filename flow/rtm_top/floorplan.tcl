# Block top floorplan

source $::env(RTM_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set grid 0.048

proc on_grid { value } {
  return [format %.3f [expr {round($value / 0.048) * 0.048}]]
}

# find the partitions by channel index
set partitions [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rtm_channel" } {
    if { ![regexp {g_channel\\?\[([0-9])\\?\]} [$inst getName] -> channel] } {
      utl::error FLW 9011 "partition [$inst getName] has no channel index"
    }
    dict set partitions $channel $inst
  }
}
if { [dict size $partitions] != 4 } {
  utl::error FLW 9012 "found [dict size $partitions] partitions, expected 4"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# place the partition row on the outer edge
# Four partitions with three 11.976 um channels, centred on the die, so that
# partition c and partition 3 - c mirror each other about the centre line.
set channel_width 11.976
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set row_x [format %.3f [expr {($die_width - $row_width) / 2.0}]]
set row_y [on_grid 2.0]
if { $row_x != [on_grid $row_x] } {
  utl::error FLW 9013 "partition row starts at $row_x, off the 0.048 um grid"
}
set ::rtm_partition_x {}
for { set channel 0 } { $channel < 4 } { incr channel } {
  set x [format %.3f [expr {$row_x + $channel * ($partition_width + $channel_width)}]]
  lappend ::rtm_partition_x $x
  place_macro -macro_name [[dict get $partitions $channel] getName] \
    -location [list $x $row_y] -orientation R0 -exact
  [dict get $partitions $channel] setPlacementStatus FIRM
}
set partition_top [expr {$row_y + $partition_height}]

# place the SRAMs above their partition
# Above partition c sit the TX queue macros of slice c over its west half
# and the RX buffer macros of slice 3 - c over its east half. Each macro is
# centred over the quarter whose 64 wires carry its bits, and turned so that
# its pins face the middle of the half, where the slice logic runs down to
# the partition.
set sram_y [on_grid [expr {$partition_top + $::env(RTM_SRAM_GAP)}]]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match fakeregfile_* $name] } {
    continue
  }
  if { ![regexp {g_[a-z]+\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 9014 "SRAM [$inst getName] has no word index"
  }
  set slice [expr {$index / 2}]
  set upper [expr {$index % 2}]
  if { $name == "fakeregfile_128x64" } {
    set channel $slice
    set quarter [expr {$upper ? 1 : 0}]
    set orient [expr {$upper ? "R0" : "MY"}]
  } else {
    set channel [expr {3 - $slice}]
    set quarter [expr {$upper ? 2 : 3}]
    set orient [expr {$upper ? "MY" : "R0"}]
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set quarter_centre [expr {[lindex $::rtm_partition_x $channel] \
    + $partition_width * (2 * $quarter + 1) / 8.0}]
  set x [on_grid [expr {$quarter_centre - $width / 2.0}]]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# place the stitch pins straight below the partition pins
# A top pin takes the x of its partition pin, so the block's stitch pins
# mirror as the partitions' pins do.
dict for {channel inst} $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^stitch_(tx|rx)_data\[([0-9]+)\]$} $pin -> side bit] } {
      set port "stitch_${side}${channel}_data\[$bit\]"
    } elseif { [regexp {^(tx|rx)_fwd_clk$} $pin -> side] } {
      set port "${side}_fwd_clk\[$channel\]"
    } else {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    rtm_place_pin $port $x south
  }
}

# place the flit pins straight above the partition slice pins
# flit_in slice c enters above the TX slice pins of partition c, and
# flit_out slice 3 - c leaves above the RX slice pins of partition c.
dict for {channel inst} $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^tx_slice_data\[([0-9]+)\]$} $pin -> bit] } {
      set port "flit_in_data\[[expr {128 * $channel + $bit}]\]"
    } elseif { [regexp {^rx_slice_data\[([0-9]+)\]$} $pin -> bit] } {
      set port "flit_out_data\[[expr {128 * (3 - $channel) + $bit}]\]"
    } else {
      continue
    }
    if { [$block findBTerm $port] == "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    rtm_place_pin $port $x north
  }
}

# place core clock and router controls at mid inner edge
set centre [expr {$die_width / 2.0}]
set clock_x [rtm_m5_track $centre]
rtm_place_pin core_clk $clock_x north
rtm_place_row {core_rst_n flit_in_valid flit_in_credit} [expr {$clock_x - 0.192}] -0.192 north
rtm_place_row {flit_out_valid flit_out_credit} [expr {$clock_x + 0.192}] 0.192 north

# place AHB and scan on the west edge
# AHB pins face the registers at the west end of the top band, scan pins
# run beside partition 0, whose chains they mostly serve.
set ahb_pins [concat fabric_clk ahb_hresetn ahb_hsel [rtm_bits ahb_haddr 12] \
  [rtm_bits ahb_htrans 2] ahb_hwrite [rtm_bits ahb_hsize 3] ahb_hready \
  [rtm_bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [rtm_bits ahb_hrdata 32] ahb_irq]
rtm_place_column $ahb_pins [expr {$partition_top + 2.0}] 0.384 west
set scan_pins [concat scan_clk scan_en scan_mode [rtm_bits scan_in 20] [rtm_bits scan_out 20]]
rtm_place_column $scan_pins [expr {$row_y + 4.0}] 0.768 west

# reserve sites for the clock trunk and the flit-path gates
# The trunk runs from core_clk down the middle channel and branches in the
# channels between partitions 0 and 1 and between partitions 2 and 3, with
# a repeater on each long leg above partitions 1 and 2. Soft
# blockages mark the mid-strip corridor, which takes the trunk buffers and
# the two flit-path gates, and the two branch sites. Once the well taps are
# in, reserve.tcl fills the free sites with fixed decap cells. Hard
# blockages would strand the taps that the rows carry there, and soft ones
# alone let the legalizer in.
set corridor_half 3.0
set branch_half 2.0
set reserve_bottom [expr {$partition_top - 8.0}]
create_blockage -soft -region [list [expr {$centre - $corridor_half}] $reserve_bottom \
  [expr {$centre + $corridor_half}] [expr {$die_height - 1.08}]]
foreach left {0 2} {
  set gap_centre [expr {[lindex $::rtm_partition_x $left] + $partition_width + $channel_width / 2.0}]
  create_blockage -soft -region [list [expr {$gap_centre - $branch_half}] $reserve_bottom \
    [expr {$gap_centre + $branch_half}] [expr {$partition_top + 4.0}]]
}

# reserve the leg repeater sites above partitions 1 and 2
foreach channel {1 2} {
  set pin_centre [expr {[lindex $::rtm_partition_x $channel] + $partition_width / 2.0}]
  create_blockage -soft -region [list [expr {$pin_centre - $branch_half}] $partition_top \
    [expr {$pin_centre + $branch_half}] [expr {$partition_top + 4.0}]]
}

# check that every signal port has a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 9016 "port [$bterm getName] has no place in the floorplan"
  }
}
