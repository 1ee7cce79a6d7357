# Top clock tree hook

# Two branches are balanced here, with the tree built and before repair,
# and the static test ports are buffered:
#
# - The ungated tap hangs on the trunk's mid-strip buffer beside the two
#   flit-path gates, and its registers were clocked 349 to 411 ps after the
#   port at the slow corner against 420 to 498 ps for the gated trees (run
#   t3), which put core_clk skew across the block at 148 ps. Delay cells
#   ahead of the tap bring its registers to the gated trees' mean.
# - In shift mode scan_clk enters both root muxes. The fabric tree is
#   shallow, so its registers were clocked about 500 ps before the core
#   trees' in shift mode, and every fabric-to-core path missed hold by up
#   to 361 ps (run t3). Delay cells on the fabric mux's scan input bring the
#   fabric registers to the middle of the core registers' arrivals in shift
#   mode; the functional fabric clock does not pass them.
#
# Arrivals come from the functional constraints with the placement's wire
# estimate. The scan leg of each mux is a data path in functional mode,
# whose arrival at the mux pin counts from the same scan_clk port for both
# muxes, so their difference is the difference of the shift-mode roots.

source $::env(RTM_FLOW)/common/place_cells.tcl
rtm_rows_init
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rtm_top_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9311 "clock: cell $name not found"
  }
  return $inst
}

proc rtm_arrival { inst pin } {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if { $value == "" || [string is double -strict $value] == 0 } {
    utl::error FLW 9312 "clock: no arrival at [$inst getName]/$pin"
  }
  return $value
}

# The hook is sourced inside a procedure: the procedures below read these
# two as globals.
set ::core_mux [rtm_top_inst u_core_root.u_mux]
set ::fabric_mux [rtm_top_inst u_fabric_root.u_mux]
set ungated_tap [rtm_top_inst clk_ungated]

# Name the branch that clocks a register: ungated, gated, fabric or other.
proc rtm_top_branch { iterm } {
  for { set step 0 } { $step < 40 } { incr step } {
    set driver [rtm_driver [$iterm getNet]]
    if { $driver == "NULL" } {
      return other
    }
    set inst [$driver getInst]
    if { [$inst getName] == "clk_ungated" } {
      return ungated
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      return gated
    } elseif { [$inst getName] == "u_fabric_root.u_mux" } {
      return fabric
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      return other
    }
  }
  return other
}

# Arrival figures of each branch's registers: {branch {count sum min max}}
proc rtm_top_branches {} {
  set figures {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" || ![$master isSequential]
         || [string match ICG* [$master getName]] } {
      continue
    }
    set branch [rtm_top_branch [$inst findITerm CLK]]
    set time [get_property $pin arrival_max_rise]
    if { ![dict exists $figures $branch] } {
      dict set figures $branch [list 0 0.0 $time $time]
    }
    lassign [dict get $figures $branch] count sum low high
    dict set figures $branch [list [incr count] [expr {$sum + $time}] \
      [expr {min($low, $time)}] [expr {max($high, $time)}]]
  }
  foreach branch {ungated gated fabric} {
    if { ![dict exists $figures $branch] } {
      utl::error FLW 9313 "clock: no registers on the $branch branch"
    }
  }
  return $figures
}

proc rtm_top_mean { figures branch } {
  lassign [dict get $figures $branch] count sum
  return [expr {$sum / $count}]
}

# Put a delay cell ahead of an input pin, near its cell.
proc rtm_top_delay { iterm name } {
  set source_net [$iterm getNet]
  set delay_net [rtm_new_net $name]
  # The trunk's nets and cells are held as built; the edit lifts that
  # for the one pin and restores it.
  set held_net [$source_net isDoNotTouch]
  set held_inst [[$iterm getInst] isDoNotTouch]
  $source_net setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $delay_net
  set cell [rtm_new_buffer $name $::env(RTM_CLOCK_DELAY_CELL) $source_net $delay_net]
  $source_net setDoNotTouch $held_net
  [$iterm getInst] setDoNotTouch $held_inst
  lassign [[$iterm getInst] getLocation] x y
  set row [expr {($y - $::rtm_core_y0) / $::rtm_row_height}]
  set row [expr {$row > 2 ? $row - 1 : $row + 1}]
  rtm_put $cell $row [ord::dbu_to_microns $x] 1
  # rtm_put knows one row segment for each row, so the legalizer takes the
  # cell to a legal site: a chain of 18 cells reached a gap between
  # segments.
  $cell setPlacementStatus PLACED
  $delay_net setDoNotTouch 1
}

set tolerance $::env(RTM_CLOCK_TOLERANCE)

# ungated tap against the gated trees
set figures [rtm_top_branches]
puts "clock: branches before balancing (count sum min max): $figures"
set added 0
while { [rtm_top_mean $figures gated] - [rtm_top_mean $figures ungated] > $tolerance && $added < 12 } {
  rtm_top_delay [$ungated_tap findITerm A] clk_ungated_delay_$added
  incr added
  estimate_parasitics -placement
  set figures [rtm_top_branches]
  puts [format "clock: %d delay cells, ungated registers at %.1f ps, gated at %.1f ps" $added \
    [rtm_top_mean $figures ungated] [rtm_top_mean $figures gated]]
}
if { [rtm_top_mean $figures gated] - [rtm_top_mean $figures ungated] > $tolerance } {
  utl::error FLW 9314 "clock: ungated registers still ahead after $added delay cells"
}

# fabric scan leg against the core registers in shift mode
# A1 is each mux's scan input (rtm_clock_mux).
proc rtm_shift_roots {} {
  set core [expr {[rtm_arrival $::core_mux A1] + [rtm_arrival $::core_mux Y] - [rtm_arrival $::core_mux B1]}]
  set fabric [expr {[rtm_arrival $::fabric_mux A1] + [rtm_arrival $::fabric_mux Y] - [rtm_arrival $::fabric_mux B1]}]
  return [list $core $fabric]
}
proc rtm_shift_gap { figures } {
  lassign [rtm_shift_roots] core_root fabric_root
  set core_low [expr {min([lindex [dict get $figures gated] 2], [lindex [dict get $figures ungated] 2])}]
  set core_high [expr {max([lindex [dict get $figures gated] 3], [lindex [dict get $figures ungated] 3])}]
  set core_mid [expr {$core_root - [rtm_arrival $::core_mux Y] + ($core_low + $core_high) / 2.0}]
  set fabric_mean [expr {$fabric_root - [rtm_arrival $::fabric_mux Y] + [rtm_top_mean $figures fabric]}]
  return [expr {$core_mid - $fabric_mean}]
}
set gap [rtm_shift_gap $figures]
puts [format "clock: in shift mode the fabric registers lead the core registers' middle by %.1f ps" $gap]
set added 0
while { $gap > $tolerance && $added < 30 } {
  # Each cell adds about 25 ps at SS, so a wide gap takes several cells
  # between two timing updates.
  set batch [expr {max(1, int($gap / 50.0))}]
  for { set cell 0 } { $cell < $batch && $added < 30 } { incr cell } {
    rtm_top_delay [$::fabric_mux findITerm A1] clk_fabric_scan_delay_$added
    incr added
  }
  estimate_parasitics -placement
  set figures [rtm_top_branches]
  set gap [rtm_shift_gap $figures]
  puts [format "clock: %d scan-leg delay cells, fabric registers lead by %.1f ps" $added $gap]
}
if { $gap > $tolerance } {
  utl::error FLW 9315 "clock: fabric registers still lead by [format %.1f $gap] ps in shift mode"
}

# buffer the static test ports
# The flow's port buffering skips inputs held by case analysis, so scan_en
# and scan_mode met their logic without a buffer, and repair left the
# scan_mode net, which selects every clock mux, at 2.76 ns of slew at SS
# (sign-off of run t3). Each gets a port buffer under its pin here, and
# the scan_mode net is repaired below with its case analysis lifted.
# The functional constraints hold scan_in the same way, so the 16 scan_in
# ports that feed a partition's chain met its pin with no buffer, and the
# nets behind them went unrepaired (86 pins over the slew limit, up to
# 1.47 ns, in the sign-off of run t6). A scan_in port that the scan stitch
# did not buffer gets one here too.
set test_ports {scan_en scan_mode}
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    set buffered 0
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match scan_in_buffer_* [[$iterm getInst] getName]] } {
        set buffered 1
      }
    }
    if { !$buffered } {
      lappend test_ports [$bterm getName]
    }
  }
}
puts "clock: port buffers for [join $test_ports {, }]"
foreach port $test_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 9316 "clock: port $port not found"
  }
  set stem [string map {[ _ ] {}} $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $::env(RTM_PORT_BUFFER_CELL) -net [[$bterm getNet] getName] \
    -buffer_name ${stem}_port_buffer -net_name ${stem}_buffered \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

source $::env(RTM_FLOW)/common/clock.tcl

# Repair sees no net under case analysis, so scan_mode and scan_in are
# lifted while it runs.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports {scan_in[*]}]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]
detailed_placement
source $::env(RTM_FLOW)/common/connect_supply.tcl
