# TX launch spine and clock roots

# The stitch TX window compares every wire with the forwarded clock at the
# pins, within 20 ps, and the 5% derates fall on whatever follows the
# shared clock path. The launch registers, their port buffers and the
# forwarded clock therefore hang on a placed spine of their own, one buffer
# deep below the regional gate, which sits in the middle of the TX pins.
# Only the trees that the builder may touch are passed to it in CTS_ARGS.

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(RTM_FLOW)/common/place_cells.tcl
rtm_rows_init

# trace each wire from its port back to the launch register
set launch {}
for { set wire 0 } { $wire < 136 } { incr wire } {
  set port_net [[$block findBTerm "stitch_tx_data\[$wire\]"] getNet]
  set port_buffer [[rtm_driver $port_net] getInst]
  set buffer_input [[$port_buffer findITerm A] getNet]
  set source [[rtm_driver $buffer_input] getInst]
  set inverter NULL
  if { [string match INV* [[$source getMaster] getName]] } {
    set inverter $source
    set source [[rtm_driver [[$inverter findITerm A] getNet]] getInst]
  }
  if { ![string match SDFH* [[$source getMaster] getName]] } {
    utl::error FLW 9203 "spine: wire $wire is not launched by a scan register"
  }
  lappend launch [list $wire $source $inverter $port_buffer]
}

# move each output inverter ahead of its register
# The register then drives its port buffer from QN, which takes one gate
# off the launch arc without changing the wire's value.
set moved 0
foreach entry $launch {
  lassign $entry wire flop inverter port_buffer
  if { $inverter == "NULL" } {
    continue
  }
  set q_net [[$flop findITerm QN] getNet]
  set y_net [[$inverter findITerm Y] getNet]
  set d_net [[$flop findITerm D] getNet]
  if { [llength [$y_net getITerms]] != 2 } {
    utl::error FLW 9204 "spine: inverter of wire $wire drives more than its port buffer"
  }
  [$port_buffer findITerm A] disconnect
  [$inverter findITerm A] disconnect
  [$flop findITerm D] disconnect
  [$port_buffer findITerm A] connect $q_net
  [$inverter findITerm A] connect $d_net
  [$flop findITerm D] connect $y_net
  incr moved
}
puts "spine: $moved output inverters moved ahead of their registers"

# find the clock roots
set gate NULL
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { $gate != "NULL" } {
      utl::error FLW 9205 "spine: more than one clock gate"
    }
    set gate $inst
  }
}
set gated_net [[$gate findITerm GCLK] getNet]
set fwd_net [[$block findBTerm tx_fwd_clk] getNet]
set fwd_buffer [[rtm_driver $fwd_net] getInst]
set fwd_inverter [[rtm_driver [[$fwd_buffer findITerm A] getNet]] getInst]
if { ![string match CKINV* [[$fwd_inverter getMaster] getName]] } {
  utl::error FLW 9206 "spine: tx_fwd_clk is not driven through the clock inverter"
}
set rx_mux [$block findInst u_rx_clock_mux.u_mux]
if { $rx_mux == "NULL" } {
  utl::error FLW 9207 "spine: receive clock mux not found"
}
set rx_net [[$rx_mux findITerm Y] getNet]

# place the gate under the core_clk pin and the mux at rx_fwd_clk
# With the gate beside the pin, the wire across the partition lies below
# the gate, where it is part of each tree, and the gate itself is clocked
# at the top's trunk arrival. Both stay free for the tree builder, which
# reconnects their clock pins.
set clock_x [rtm_pin_x tx_fwd_clk]
set top_row [expr {[dict size $::rtm_rows] - 1}]
$gate swapMaster [rtm_master ICGx8DC_ASAP7_75t_SL]
rtm_put $gate [expr {$top_row - 1}] [rtm_pin_x core_clk] 0
rtm_put $rx_mux 12 [rtm_pin_x rx_fwd_clk] 0

# swap the launch cells for fast, equal ones
foreach entry $launch {
  lassign $entry wire flop inverter port_buffer
  $flop swapMaster [rtm_master SDFHx4_ASAP7_75t_SL]
  $port_buffer swapMaster [rtm_master BUFx6f_ASAP7_75t_SL]
}
$fwd_buffer swapMaster [rtm_master BUFx6f_ASAP7_75t_SL]
$fwd_inverter swapMaster [rtm_master CKINVDCx5p33_ASAP7_75t_SL]

# build the spine
# A root buffer in the middle of the TX pins takes the wire from the gate,
# so the leaves and the forwarded-clock branch share one stage and one
# wire. With n leaves (RTM_SPINE_LEAVES), leaf k serves the 136 / n wires
# from 136k / n on, from the middle of its group.
set leaf_count $::env(RTM_SPINE_LEAVES)
if { $leaf_count < 1 || 136 % $leaf_count != 0 } {
  utl::error FLW 9208 "spine: RTM_SPINE_LEAVES ($leaf_count) does not divide the 136 wires"
}
set leaf_width [expr {136 / $leaf_count}]
set spine_net [rtm_new_net tx_spine_root]
set spine_root [rtm_new_buffer tx_spine_root $::env(RTM_SPINE_ROOT_CELL) $gated_net $spine_net]
rtm_put $spine_root 10 $clock_x 0
set leaves {}
for { set leaf_index 0 } { $leaf_index < $leaf_count } { incr leaf_index } {
  set leaf_net [rtm_new_net tx_spine_leaf_$leaf_index]
  set leaf [rtm_new_buffer tx_spine_leaf_$leaf_index $::env(RTM_SPINE_LEAF_CELL) $spine_net $leaf_net]
  set first [expr {$leaf_width * $leaf_index}]
  set leaf_x [expr {([rtm_pin_x "stitch_tx_data\[$first\]"] + [rtm_pin_x "stitch_tx_data\[[expr {$first + $leaf_width - 1}]\]"]) / 2.0}]
  rtm_put $leaf 8 $leaf_x 0
  lappend leaves $leaf_net
}

# move the scan chains' loads behind tap buffers
# The next register's SI can lie anywhere in the partition, and its wire
# on QN would change this wire's clock-to-output. The tap's output net is
# left free, so hold repair can pad the chain step out of the early spine.
set taps {}
foreach entry $launch {
  lassign $entry wire flop inverter port_buffer
  set q_net [[$flop findITerm QN] getNet]
  set chain_loads {}
  foreach iterm [$q_net getITerms] {
    if { [$iterm getInst] != $flop && [$iterm getInst] != $port_buffer } {
      lappend chain_loads $iterm
    }
  }
  if { [llength $chain_loads] > 0 } {
    set tap_net [odb::dbNet_create $block tx_scan_tap_${wire}_net]
    set tap [rtm_new_buffer tx_scan_tap_$wire BUFx2_ASAP7_75t_SL $q_net $tap_net]
    foreach iterm $chain_loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps [list $wire $tap]
  }
}

# hang the launch registers on the leaves and place them under their pins
# Port buffers take rows 0 and 1, registers rows 2 to 6, each by slot.
foreach entry $launch {
  lassign $entry wire flop inverter port_buffer
  set slot [expr {$wire < 68 ? $wire : $wire + 1}]
  set x [rtm_pin_x "stitch_tx_data\[$wire\]"]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [lindex $leaves [expr {$wire / $leaf_width}]]
  rtm_put $port_buffer [expr {$slot % 2}] $x
  rtm_put $flop [expr {2 + $slot % 5}] $x

  [[$flop findITerm QN] getNet] setDoNotTouch 1
  [[$port_buffer findITerm Y] getNet] setDoNotTouch 1
}

# place the taps above the registers, free to move
foreach entry $taps {
  lassign $entry wire tap
  rtm_put $tap 11 [rtm_pin_x "stitch_tx_data\[$wire\]"] 0
  $tap setPlacementStatus PLACED
}

# build the forwarded-clock branch
# A leaf copy and a delay stage for the registers' clock-to-output sit
# ahead of the clock inverter. The delay stage was sized by timing the
# window at each corner alone.
[$fwd_inverter findITerm A] disconnect
set delay_input $spine_net
set stage_masters $::env(RTM_FWD_DELAY_CELLS)
set stage 0
foreach master $stage_masters {
  set stage_net [rtm_new_net tx_fwd_delay_$stage]
  set stage_buffer [rtm_new_buffer tx_fwd_delay_$stage $master $delay_input $stage_net]
  rtm_put $stage_buffer [expr {9 - $stage}] $clock_x [expr {$stage > 0}]
  set delay_input $stage_net
  incr stage
}
[$fwd_inverter findITerm A] connect $delay_input
rtm_put $fwd_inverter 7 $clock_x
rtm_put $fwd_buffer 0 $clock_x
foreach net [$block getNets] {
  if { [string match tx_spine_* [$net getName]] || [string match tx_fwd_delay_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
$fwd_net setDoNotTouch 1
[[$fwd_inverter findITerm Y] getNet] setDoNotTouch 1

# split the ungated loads off the gate's input
# The pin then drives the gate and one buffer for the ungated registers,
# and the tree builder buffers only below that buffer.
set core_net [[$block findBTerm core_clk] getNet]
set ungated_net [rtm_new_net core_clk_ungated]
set ungated_buffer [odb::dbInst_create $block [rtm_master BUFx12_ASAP7_75t_SL] core_clk_ungated]
foreach iterm [$core_net getITerms] {
  if { [$iterm getInst] != $gate } {
    $iterm disconnect
    $iterm connect $ungated_net
  }
}
[$ungated_buffer findITerm A] connect $core_net
[$ungated_buffer findITerm Y] connect $ungated_net
rtm_put $ungated_buffer [expr {[dict size $::rtm_rows] - 3}] [rtm_pin_x core_clk] 0

# take the spine root off the gate for the tree builder
# On the gate's net the builder counts the root as a macro sink and puts
# the registers behind a buffer of their own, 45 ps at SS, which spread the
# partition's registers 85 ps from the launch spine at placement. The clock
# step puts the root back on the gate.
[$spine_root findITerm A] disconnect

# pass only the builder's own trees
# The tree builder would otherwise pick RVT buffers, the first threshold
# that the platform names. SLVT buffers keep the tree short, nearer the
# spine's early clock.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(RTM_TREE_BUFFERS) -root_buf [lindex $::env(RTM_TREE_BUFFERS) end] \
  -sink_clustering_size $::env(RTM_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(RTM_CLUSTER_DIAMETER) \
  -clk_nets [list [$ungated_net getName] [$gated_net getName] [$rx_net getName]]]
puts "spine: 136 launch registers on $leaf_count leaves, tree nets [lindex $::env(CTS_ARGS) end]"
