# Shift-mode hold ECO
#
# In shift mode one scan clock runs the core tree and, through the
# partition's rx_fwd_clk mux, the receive tree. Capture paths between the two
# trees are then paths of one clock, and the receive tree's later insertion
# breaks their hold. The flow repairs hold with the functional constraints
# only, where those paths are crossings without a hold check, so they are
# repaired here on the routed database with the shift constraints. The new
# buffers are legalized and listed; the window ECO that follows routes their
# nets together with its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RTM_ECO_SOURCE).odb shift.sdc
set block [ord::get_db_block]

proc worst_hold { } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Wire delays follow the placement estimate, as in the flow's own repair
# steps; the margin covers the difference from the routed wires.
estimate_parasitics -placement
set before [worst_hold]
set names_before {}
set origins {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
  dict set origins [$inst getName] [$inst getOrigin]
}

repair_timing -hold -hold_margin $::env(RTM_SHIFT_HOLD_MARGIN) -verbose
remove_fillers
detailed_placement
set after [worst_hold]

# list the new and the moved cells for the window ECO's routing step
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $names_before $name] } {
    lappend changed $name
  } elseif { [dict get $origins $name] != [$inst getOrigin] } {
    lappend changed $name
  }
}
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt w]
foreach name $changed {
  puts $stream $name
}
close $stream
puts "eco shift hold: worst shift-mode hold $before ps before, $after ps after (placement estimate), [llength $changed] cells new or moved"
if { $after < 0 } {
  utl::error FLW 9411 "eco shift hold: shift-mode hold still misses by $after ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
