# Shift-mode clock ECO: the receive tree's scan leg
#
# In shift mode one scan clock runs the core tree and, through the
# partition's rx_fwd_clk mux, the receive tree. The mux's scan input (A1,
# see rtm_clock_mux) hung on the ungated branch, behind its three delay
# cells and two tree buffers, so the receive tree's registers were clocked
# about 0.35 ns after the port at SS against 0.21 to 0.26 ns for the core
# tree's, and the FIFO's Gray pointers into their synchronizers missed
# hold by up to 151 ps in shift mode (run r4). The functional clock does
# not pass A1, so the functional timing and the timing views keep their
# arcs.
#
# The ECO feeds A1 from a buffer on the core_clk net beside the clock gate,
# where the port's wire already ends. Each candidate buffer is timed with
# the shift constraints and the placement estimate, and the one that
# leaves the best worst hold is kept. The buffers that fed only A1 are
# removed. The new buffer and the net above the removed ones are listed
# for the window ECO, which routes them again with its own nets.
#
# The constraints are read as sign-off reads them, with the tree built, so
# that the port budgets count from the scan clock's mean register arrival.
# Only register endpoints count: the stitch TX outputs' hold in shift mode
# does not depend on the receive tree's leg.
source $::env(SCRIPTS_DIR)/load.tcl
# the registers behind the clock gate keep their clock with the gate held
# open by scan_mode, as sign-off times them (open_gate_libs.tcl)
source $::env(RTM_FLOW)/common/open_gate_libs.tcl
rtm_open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_ECO_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]
source $::env(RTM_FLOW)/common/place_cells.tcl
set block [ord::get_db_block]
rtm_rows_init

proc worst_hold { } {
  set path [lindex [find_timing_paths -path_delay min -to [all_registers -data_pins] -group_path_count 1] 0]
  if { $path == "" } {
    utl::error FLW 9425 "eco scan leg: no hold path to a register"
  }
  return [get_property $path slack]
}

set mux [$block findInst u_rx_clock_mux.u_mux]
set gate NULL
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gate $inst
  }
}
if { $mux == "NULL" || $gate == "NULL" } {
  utl::error FLW 9421 "eco scan leg: the receive clock mux or the clock gate is missing"
}
set leg [$mux findITerm A1]
set old_net [$leg getNet]
set core_net [[$block findBTerm core_clk] getNet]
if { [rtm_driver $old_net] == "NULL" || [[$gate findITerm CLK] getNet] != $core_net } {
  utl::error FLW 9422 "eco scan leg: the mux's scan input or the gate's clock is not as built"
}

estimate_parasitics -placement
set before [worst_hold]
puts [format "eco scan leg: worst shift-mode hold %.1f ps with A1 on [$old_net getName]" $before]

# Put the buffer in the free gap nearest the gate, within eight rows, so
# that legalization moves no neighbour: next to the clock roots, moved
# neighbours left pin-access violations (first ECO of r4, and a first try
# of this step that put the buffer in the row above the gate).
remove_fillers
proc rtm_free_spot { x_want y_want width } {
  set block [ord::get_db_block]
  set best ""
  set best_cost 1e18
  set row_want [expr {($y_want - $::rtm_core_y0) / $::rtm_row_height}]
  for { set index [expr {$row_want - 8}] } { $index <= $row_want + 8 } { incr index } {
    if { ![dict exists $::rtm_rows $index] } {
      continue
    }
    set row [dict get $::rtm_rows $index]
    set row_box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]
           && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax] } {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set left [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if { $x0 - $left >= $width } {
        # the site-aligned spot nearest the wanted x in this gap
        set x [expr {min(max($x_want - $width / 2, $left), $x0 - $width)}]
        set x [expr {$left + (($x - $left) / $::rtm_site) * $::rtm_site}]
        set cost [expr {abs($x + $width / 2 - $x_want) + abs([$row_box yMin] - $y_want)}]
        if { $cost < $best_cost } {
          set best [list $index $x]
          set best_cost $cost
        }
      }
      set left [expr {max($left, $x1)}]
    }
  }
  if { $best == "" } {
    utl::error FLW 9426 "eco scan leg: no free gap near the clock gate"
  }
  return $best
}
lassign [$gate getLocation] gate_x gate_y
set leg_net [rtm_new_net rx_clk_scan_leg]
foreach net [list $old_net $core_net] {
  dict set held [$net getName] [$net isDoNotTouch]
  $net setDoNotTouch 0
}
$mux setDoNotTouch 0
$leg disconnect
$leg connect $leg_net
set widest 0
foreach master $::env(RTM_SCAN_LEG_CELLS) {
  set widest [expr {max($widest, [[rtm_master $master] getWidth])}]
}
set buffer [rtm_new_buffer rx_clk_scan_leg [lindex $::env(RTM_SCAN_LEG_CELLS) 0] $core_net $leg_net]
lassign [rtm_free_spot [expr {$gate_x + [[$gate getMaster] getWidth] / 2}] $gate_y $widest] row x
set row_object [dict get $::rtm_rows $row]
$buffer setOrient [$row_object getOrient]
$buffer setLocation $x [[$row_object getBBox] yMin]
$buffer setPlacementStatus FIRM
$buffer setDoNotTouch 1
puts "eco scan leg: buffer at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [[$row_object getBBox] yMin]]) um"
$leg_net setDoNotTouch 1
$core_net setDoNotTouch [dict get $held [$core_net getName]]

# Remove the branch that fed only A1: each driver whose net has no load
# left goes, up to the first net that still has loads, which is routed
# again.
set net $old_net
set removed {}
while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
  set inst [[lindex [$net getITerms] 0] getInst]
  set input [$inst findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" } {
    utl::error FLW 9424 "eco scan leg: [$inst getName] is not a buffer"
  }
  set upstream [$input getNet]
  set upstream_held [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  lappend removed [$inst getName]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  $upstream setDoNotTouch $upstream_held
  set net $upstream
}
set surviving $net
puts "eco scan leg: removed [llength $removed] buffers that fed only the scan input: $removed"

set best ""
set best_hold -1e9
foreach master $::env(RTM_SCAN_LEG_CELLS) {
  $buffer setDoNotTouch 0
  $buffer swapMaster [rtm_master $master]
  $buffer setDoNotTouch 1
  estimate_parasitics -placement
  set hold [worst_hold]
  puts [format "eco scan leg: %s, worst shift-mode hold %.1f ps" $master $hold]
  if { $hold > $best_hold } {
    set best $master
    set best_hold $hold
  }
}
$buffer setDoNotTouch 0
$buffer swapMaster [rtm_master $best]
$buffer setDoNotTouch 1
puts [format "eco scan leg: kept %s, worst shift-mode hold %.1f ps before, %.1f ps after (placement estimate)" \
  $best $before $best_hold]
if { $best_hold < $before } {
  utl::error FLW 9423 "eco scan leg: no candidate improves shift-mode hold"
}

# legalize, and list the new, the rewired and the moved cells
set origins {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
}
detailed_placement
set changed [list [$buffer getName] "net:[$surviving getName]"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $origins $name] && [dict get $origins $name] != [$inst getOrigin] } {
    lappend changed $name
  }
}
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt w]
foreach name [lsort -unique $changed] {
  puts $stream $name
}
close $stream
puts "eco scan leg: [llength [lsort -unique $changed]] cells listed for routing"
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
