# Partition clock tree hook

# put the spine root back on the gate
# The tree builder takes its input for a sink and hangs it on its leaves,
# which would put the whole tree ahead of the launch registers.
set block [ord::get_db_block]
set gate_output NULL
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gate_output [[$inst findITerm GCLK] getNet]
  }
}
foreach name {tx_spine_root} {
  set inst [$block findInst $name]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $gate_output
  $inst setDoNotTouch 1
}
puts "spine: root on [$gate_output getName]"

# hold the ungated registers back to the gated tree
# The dozen ungated registers hang on one buffer at the core_clk pin, about
# 90 ps ahead of the gated tree's registers, which breaks the partition's
# skew and their port budgets. Delay cells ahead of that buffer bring them
# to the gated tree's mean arrival at the slow corner.
source $::env(RTM_FLOW)/common/place_cells.tcl
rtm_rows_init
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rtm_clock_branch { iterm } {
  for { set step 0 } { $step < 40 } { incr step } {
    set driver [rtm_driver [$iterm getNet]]
    if { $driver == "NULL" } {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] == "core_clk_ungated" } {
      return ungated
    } elseif { [string match ICG* $master] } {
      return gated
    } elseif { [string match tx_spine_leaf_* [$inst getName]] } {
      return spine
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      return other
    }
  }
  return other
}

proc rtm_branch_means {} {
  set sums {ungated 0.0 gated 0.0}
  set counts {ungated 0 gated 0}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set branch [rtm_clock_branch [$inst findITerm CLK]]
    if { [dict exists $sums $branch] } {
      dict set sums $branch [expr {[dict get $sums $branch] + [get_property $pin arrival_max_rise]}]
      dict incr counts $branch
    }
  }
  if { [dict get $counts ungated] == 0 || [dict get $counts gated] == 0 } {
    utl::error FLW 9301 "clock: no ungated or no gated core_clk registers found ($counts)"
  }
  return [list [expr {[dict get $sums ungated] / [dict get $counts ungated]}] \
    [expr {[dict get $sums gated] / [dict get $counts gated]}] $counts]
}

set block [ord::get_db_block]
set ungated_buffer [$block findInst core_clk_ungated]
set ungated_x [ord::dbu_to_microns [lindex [$ungated_buffer getLocation] 0]]
set ungated_row [expr {[dict size $::rtm_rows] - 4}]
lassign [rtm_branch_means] ungated_mean gated_mean counts
puts [format "clock: ungated registers at %.1f ps, gated tree at %.1f ps (%s)" $ungated_mean $gated_mean $counts]
set added 0
while { $gated_mean - $ungated_mean > $::env(RTM_UNGATED_TOLERANCE) && $added < 12 } {
  set input_iterm [$ungated_buffer findITerm A]
  set source_net [$input_iterm getNet]
  set delay_net [rtm_new_net core_clk_ungated_delay_$added]
  $input_iterm disconnect
  $input_iterm connect $delay_net
  set delay_cell [rtm_new_buffer core_clk_ungated_delay_$added $::env(RTM_UNGATED_DELAY_CELL) $source_net $delay_net]
  rtm_put $delay_cell $ungated_row $ungated_x 1
  incr added
  estimate_parasitics -placement
  lassign [rtm_branch_means] ungated_mean gated_mean counts
  puts [format "clock: %d delay cells, ungated registers at %.1f ps" $added $ungated_mean]
}
if { $gated_mean - $ungated_mean > $::env(RTM_UNGATED_TOLERANCE) } {
  utl::error FLW 9302 "clock: ungated registers still [format %.1f [expr {$gated_mean - $ungated_mean}]] ps ahead after $added delay cells"
}

source $::env(RTM_LEVEL_DIR)/rx_delay.tcl
source $::env(RTM_FLOW)/common/clock.tcl
