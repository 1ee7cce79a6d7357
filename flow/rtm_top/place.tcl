# Top placement hooks

# put the stitch port buffers under their pins
# Each stitch port's buffer belongs in the three rows between the die edge
# and its partition, straight below the pin. Left to global placement, they
# spread into the channels, and their wires crowd M6 over the partitions.
source $::env(RTM_FLOW)/common/place_cells.tcl
rtm_rows_init
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(stitch_(tx|rx)[0-3]_data|tx_fwd_clk)\[([0-9]+)\]$} $name -> group side bit] } {
    continue
  }
  set buffer NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer == "NULL" } {
    utl::error FLW 9120 "place: stitch port $name has no port buffer"
  }
  rtm_put $buffer [expr {$bit % 3}] [rtm_pin_x $name] 0
  incr placed
}
puts "place: $placed stitch port buffers under their pins"

source $::env(RTM_ROOT)/scripts/scan_stitch.tcl

# connect supplies of the placement buffers and lock-up latches
global_connect
