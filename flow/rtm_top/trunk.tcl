# Core clock trunk

# The trunk is placed by this script rather than built by the tree builder,
# so that the four partition pins get the clock through equal stages: a
# root buffer under the pin, a buffer at the foot of the middle channel, a
# repeater half way along each long leg, and a branch buffer west and east
# in the channels between partitions. The flit-path gates and the ungated
# tap hang on the root buffer itself, because their trees span the strip
# and need that time to reach its ends. The builder then makes only the
# trees below the gates, the ungated tap and the fabric clock.

source $::env(RTM_FLOW)/common/place_cells.tcl

set block [ord::get_db_block]

# free the reserved sites
set freed 0
foreach inst [$block getInsts] {
  if { [string match rtm_reserved_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr freed
  }
}
puts "trunk: $freed reserved cells removed"
rtm_rows_init

proc rtm_clock_buffer { name master input row x } {
  set net [rtm_new_net $name]
  set inst [rtm_new_buffer $name $master $input $net]
  rtm_put $inst $row $x
  return $net
}

# find the roots
set core_mux [$block findInst u_core_root.u_mux]
set fabric_mux [$block findInst u_fabric_root.u_mux]
set tx_gate [$block findInst u_tx_path_gate.u_gate.u_icg]
set rx_gate [$block findInst u_rx_path_gate.u_gate.u_icg]
foreach inst [list $core_mux $fabric_mux $tx_gate $rx_gate] {
  if { $inst == "NULL" } {
    utl::error FLW 9301 "trunk: a clock root cell is missing"
  }
}
set root_net [[$core_mux findITerm Y] getNet]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rtm_channel"
       && [regexp {g_channel\\?\[([0-9])\\?\]} [$inst getName] -> channel] } {
    dict set partitions $channel $inst
  }
}
if { [dict size $partitions] != 4 } {
  utl::error FLW 9302 "trunk: found [dict size $partitions] partitions, expected 4"
}
set partition_pins {}
for { set channel 0 } { $channel < 4 } { incr channel } {
  lappend partition_pins [[dict get $partitions $channel] findITerm core_clk]
}

# geometry
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set centre [expr {$die_width / 2.0}]
set partition_box [[lindex $partition_pins 0] getInst]
set partition_top [ord::dbu_to_microns [[$partition_box getBBox] yMax]]
set pin_x {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set top_row [expr {[dict size $::rtm_rows] - 1}]
set foot_row [rtm_row [expr {$partition_top + 2.0}]]
set gate_row [rtm_row [expr {($partition_top + [ord::dbu_to_microns [[$block getCoreArea] yMax]]) / 2.0}]]

# place the root mux under the core_clk pin
# The mux takes SLVT like the trunk buffers: in RVT it took 48 ps of the
# partitions' gate arrival at SS (run t5).
$core_mux swapMaster [rtm_master AO22x2_ASAP7_75t_SL]
rtm_put $core_mux [expr {$top_row - 1}] [rtm_pin_x core_clk] 0
set select_inverter [$block findInst u_core_root.u_select_inv]
if { $select_inverter != "NULL" } {
  rtm_put $select_inverter [expr {$top_row - 2}] [rtm_pin_x core_clk] 0
}

# collect the root's loads before the trunk takes them
set ungated_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || [lsearch -exact $partition_pins $iterm] >= 0 } {
    continue
  }
  if { $inst == $tx_gate || $inst == $rx_gate } {
    continue
  }
  lappend ungated_loads $iterm
}

# build the trunk
set cell $::env(RTM_TRUNK_CELL)
set trunk_root [rtm_clock_buffer clk_trunk_root $cell $root_net [expr {$top_row - 3}] $centre]
set trunk_foot [rtm_clock_buffer clk_trunk_foot $cell $trunk_root $foot_row $centre]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set trunk_west_leg [rtm_clock_buffer clk_trunk_west_leg $cell $trunk_foot $foot_row [lindex $pin_x 1]]
set trunk_east_leg [rtm_clock_buffer clk_trunk_east_leg $cell $trunk_foot $foot_row [lindex $pin_x 2]]
set trunk_west [rtm_clock_buffer clk_trunk_west $cell $trunk_west_leg $foot_row $west_x]
set trunk_east [rtm_clock_buffer clk_trunk_east $cell $trunk_east_leg $foot_row $east_x]

# hang the partitions on the west and east branches
for { set channel 0 } { $channel < 4 } { incr channel } {
  set iterm [lindex $partition_pins $channel]
  $iterm disconnect
  $iterm connect [expr {$channel < 2 ? $trunk_west : $trunk_east}]
}

# hang the gates and the ungated tap on the root buffer
# On the foot's mid-strip branch the flit-path gates were clocked 124 ps
# after the port at SS, and their registers up to 536 ps (run t6), 100 ps
# after the partitions' registers. Delay cells ahead of each gate can hold
# the flit paths back if they come out early.
set gate_index 0
foreach gate [list $tx_gate $rx_gate] {
  set input $trunk_root
  set stage 0
  foreach master $::env(RTM_FLIT_GATE_DELAY_CELLS) {
    set input [rtm_clock_buffer clk_gate_delay_${gate_index}_$stage $master $input \
      [expr {$gate_row - 2 + $gate_index}] [expr {$centre - 1.5 + 3.0 * $gate_index}]]
    incr stage
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $input
  rtm_put $gate [expr {$gate_row + $gate_index}] $centre 0
  incr gate_index
}
set ungated_net [rtm_new_net clk_ungated]
set ungated_tap [rtm_new_buffer clk_ungated $::env(RTM_TRUNK_CELL) $trunk_root $ungated_net]
rtm_put $ungated_tap [expr {$gate_row + 3}] $centre 0
foreach iterm $ungated_loads {
  $iterm disconnect
  $iterm connect $ungated_net
}
puts "trunk: [llength $ungated_loads] ungated loads on clk_ungated"

# hold the trunk as built
foreach net [$block getNets] {
  if { [string match clk_trunk_* [$net getName]] || [string match clk_gate_delay_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# give the trunk triple width and double spacing on its own layers
# The trunk runs on M6 and M7. The kit allows only odd multiples of a
# layer's minimum width (the W.3 rules), so the wires are three times as
# wide: at twice the width, sign-off's DRC found W.3 errors on M4 to M7 of
# the trunk (run t3). With the rule on every layer, its drops to the
# buffers also turned at M5 vias in shapes that are not rectangles, and
# detailed routing ended with six Rect Only violations (run t3); below M6
# the trunk keeps the default width and spacing.
create_ndr -name clock_trunk -spacing { M1:M5 *1 M6:M7 *2 } -width { M1:M5 *1 M6:M7 *3 }
foreach net [$block getNets] {
  if { [string match clk_trunk_* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
assign_ndr -ndr clock_trunk -net [$root_net getName]

# pass only the builder's own trees
set tree_nets [list [$ungated_net getName] [[[$tx_gate findITerm GCLK] getNet] getName] \
  [[[$rx_gate findITerm GCLK] getNet] getName] [[[$fabric_mux findITerm Y] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets \
  -buf_list $::env(RTM_TREE_BUFFERS) -root_buf [lindex $::env(RTM_TREE_BUFFERS) end]]
puts "trunk: tree nets $tree_nets"
set ::env(RTM_CTS_TREE_NETS) $tree_nets
