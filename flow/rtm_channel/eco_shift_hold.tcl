# Shift-mode hold ECO
#
# In shift mode one scan clock runs the core tree and, through the
# partition's rx_fwd_clk mux, the receive tree. Capture paths between the two
# trees are then paths of one clock, and the receive tree's later insertion
# breaks their hold. The flow repairs hold with the functional constraints
# only, where those paths are crossings without a hold check, so they are
# repaired here on the routed database with the shift constraints, in two
# parts: repair_timing for the endpoints without a functional setup check
# (scan enable and scan inputs), then a delay cell in front of each other
# register pin or output port that misses, within the functional setup
# slack that the functional setup step (eco_setup.tcl) wrote for it. The
# new cells are legalized and listed; the window ECO that follows routes
# their nets together with its own.
#
# The step runs after the scan leg (eco_scan_leg.tcl) and the functional
# setup step when they are named in RTM_SHIFT_HOLD_ECO: it then starts from
# their database and adds its cells to their list. The constraints are read as sign-off reads them,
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

# The functional setup slack of each endpoint at SS, from the functional
# setup ECO (eco_setup.tcl): the delay that may go in front of it. An
# endpoint that the file does not name has no functional setup check (a
# scan input, or a pin that functional mode holds constant).
file delete $::env(RESULTS_DIR)/eco_shift_hold_spent.txt
set ::rtm_delay_prefix eco_shift_hold
source $::env(RTM_FLOW)/common/shift_delay.tcl
set functional [rtm_functional_room]
set setup_keep $::env(RTM_SHIFT_SETUP_KEEP)
set margin $::env(RTM_SHIFT_HOLD_MARGIN)

# The platform's delay cells (HB*xp67, barred by its dont-use list) take
# a hold miss with one cell where buffers take several.
set delay_cells [get_lib_cells $::env(RTM_ECO_HOLD_CELLS)]
if { [llength $delay_cells] == 0 } {
  utl::error FLW 9412 "eco shift hold: no cells match $::env(RTM_ECO_HOLD_CELLS)"
}
set delay_names [lsort -unique [lmap cell $delay_cells {get_name $cell}]]
unset_dont_use $delay_cells
remove_fillers

set endpoints [rtm_shift_endpoints]

# Scan paths first. The scan enable and scan inputs have no functional
# setup check, and repair_timing mends their misses with few cells, each
# driving only the violating pins of a net. Every endpoint with a
# functional setup check (the file's), every held pin and output ports are
# left out of it; in run m11 its cells on core_rst_n, fifo_run and
# fifo_stop_arm cost up to 136.8 ps of functional setup. In run p12's first
# trial the pass below took 1,260 cells alone, most of them on the scan
# enable pins of receive-tree registers (up to 55 ps short).
set excluded [get_ports {stitch_tx* tx_fwd_clk}]
foreach name [dict keys $::held_pins] {
  lappend excluded {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { [dict exists $functional $name] } {
    lappend excluded $pin
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [[sta::sta_to_db_net $net] isDoNotTouch] } {
    lappend excluded $pin
  }
}
lappend excluded {*}[all_outputs]
set_false_path -hold -to $excluded
repair_timing -hold -hold_margin $margin -verbose
unset_path_exceptions -hold -to $excluded
puts "eco shift hold: scan paths repaired, worst shift-mode hold now [worst_hold] ps"

set found [violators $endpoints $margin]
if { [llength $found] == 0 } {
  puts "eco shift hold: no register pin under a $margin ps hold margin"
}
set table [rtm_delay_table $found $delay_names]
lassign [rtm_delay_passes $endpoints $found $functional $table $margin $setup_keep] spent short
# what each pin's delay cells cost, for the touch-up after routing
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_spent.txt w]
dict for {name cost} $spent {
  puts $stream [list $name [format %.2f $cost]]
}
close $stream
rtm_report_misses $endpoints $short "eco shift hold"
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
# A miss that is left (listed above) goes on to sign-off, which judges it.
if { $after < 0 } {
  utl::warn FLW 9411 "eco shift hold: shift-mode hold still misses by $after ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
