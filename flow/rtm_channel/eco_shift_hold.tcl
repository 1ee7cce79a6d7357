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
#
# The step runs after the scan leg (eco_scan_leg.tcl) when both are named
# in RTM_SHIFT_HOLD_ECO: it then starts from the leg's database and adds its
# cells to the leg's list. The constraints are read as sign-off reads them,
# with the tree built, so that the port budgets count from the scan clock's
# mean register arrival or from the pin, as each port's budget says.
source $::env(SCRIPTS_DIR)/load.tcl
# the registers behind the clock gate keep their clock with the gate held
# open by scan_mode, as sign-off times them (open_gate_libs.tcl)
source $::env(RTM_FLOW)/common/open_gate_libs.tcl
rtm_open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_ECO_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst_hold { } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# cells that an earlier shift-mode step listed
set listed {}
if { $::env(RTM_ECO_SOURCE) == "5_route_hold" } {
  set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt]
  foreach name [split [string trim [read $stream]] "\n"] {
    if { $name != "" } {
      lappend listed $name
    }
  }
  close $stream
}

# Wires: the extraction of the window scans (the routed database before the
# ECO) at the slow and fast corners, over the placement estimate, which
# then serves only the scan leg's new net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/window_$corner.spef
}
set before [worst_hold]
set origins {}
set masters {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# keep the stitch TX wires and the forwarded clock for the window ECO
source $::env(RTM_FLOW)/common/eco_place.tcl
set held [rtm_hold_port_cells {stitch_tx* tx_fwd_clk}]

# The platform's delay cells (HB*xp67, barred by its dont-use list) take
# a hold miss with one cell where buffers take several. Only new and
# resized cells move: every other placed cell is locked while the
# legalizer runs, since moved neighbours beside the clock roots left
# shorts in run r4.
set delay_cells [get_lib_cells $::env(RTM_ECO_HOLD_CELLS)]
if { [llength $delay_cells] == 0 } {
  utl::error FLW 9412 "eco shift hold: no cells match $::env(RTM_ECO_HOLD_CELLS)"
}
unset_dont_use $delay_cells
remove_fillers

# Leave the stitch TX ports and the inputs of every held cell out of the
# repair. The ports' cells are the window ECO's, and repair_timing stops
# with RSZ-3009 on an endpoint that it may not buffer: in run m10 the chain
# tap in front of u_tx_shift.wires[86], a launch register that the spine
# step holds, had no other load to move. Their hold counts again in the
# check below.
set held_endpoints [get_ports {stitch_tx* tx_fwd_clk}]
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend held_endpoints {*}[get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set_false_path -hold -to $held_endpoints
repair_timing -hold -hold_margin $::env(RTM_SHIFT_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to $held_endpoints
set_dont_use $delay_cells
rtm_legalize_changed $masters
rtm_release $held
set after [worst_hold]

# list the new, moved and resized cells for the window ECO's routing step
set changed [rtm_changed_cells $origins $masters]
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt w]
foreach name [lsort -unique [concat $listed $changed]] {
  puts $stream $name
}
close $stream
puts "eco shift hold: worst shift-mode hold $before ps before, $after ps after (wires of new nets estimated), [llength $changed] cells new, moved or resized"
if { $after < 0 } {
  utl::error FLW 9411 "eco shift hold: shift-mode hold still misses by $after ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
