# Partition clock tree hook

# put the spine leaves and the forwarded-clock branch back on the gate
# The tree builder takes their inputs for sinks and hangs them on its
# leaves, which would put the whole tree ahead of the launch registers.
set block [ord::get_db_block]
set gate_output NULL
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gate_output [[$inst findITerm GCLK] getNet]
  }
}
foreach name {tx_spine_leaf_0 tx_spine_leaf_1 tx_spine_leaf_2 tx_spine_leaf_3 tx_fwd_delay_0} {
  set inst [$block findInst $name]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $gate_output
  $inst setDoNotTouch 1
}
puts "spine: leaves and forwarded-clock branch on [$gate_output getName]"

source $::env(RTM_FLOW)/common/clock.tcl
