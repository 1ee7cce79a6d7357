# Shift-mode hold touch-up on the routed partition, after the ECO
#
# The shift-mode hold ECO (eco_shift_hold.tcl) times the wires of the
# routed database before the ECO, with placement estimates for its new
# nets and for the scan leg's. In run m11's sign-off, after the ECO's
# routing, four receive-side pins missed shift-mode hold by up to 14.6 ps
# at FF and 8.3 ps at TT, and an output port by 8.7 ps at FF, where the
# ECO had read at least 10.5 ps of slack at SS and FF. Here shift-mode hold
# is timed again at SS, TT and FF with the extraction of the routed ECO
# (5_route.spef), and each register pin or output port under
# RTM_SHIFT_TOUCH_MARGIN ps takes a delay cell in front of it, within its
# functional setup slack less what the ECO's cells spent there
# (shift_delay.tcl). The new cells are legalized with every other cell
# locked, their nets are routed in the same incremental session, and
# detailed routing runs as in the window ECO (eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RTM_FLOW)/common/open_gate_libs.tcl
rtm_open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]
# No placement estimate: the incremental global routing below refuses a
# session that has one (EST-0104). The new cells' short nets then count
# without wire.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set block [ord::get_db_block]

proc worst_hold { } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set margin $::env(RTM_SHIFT_TOUCH_MARGIN)
set setup_keep $::env(RTM_SHIFT_SETUP_KEEP)
set ::rtm_delay_prefix eco_shift_touch
source $::env(RTM_FLOW)/common/shift_delay.tcl
set functional [rtm_functional_room]
set endpoints [rtm_shift_endpoints]
set before [worst_hold]
set found [violators $endpoints $margin]
puts "eco shift touch: worst shift-mode hold $before ps at [join $::env(CORNERS) {, }] (extracted), [llength $found] pins under $margin ps"
if { [llength $found] == 0 } {
  puts "eco shift touch: nothing to mend, the routed database stays as it is"
  exit 0
}

source $::env(RTM_FLOW)/common/eco_place.tcl
lassign [rtm_cell_snapshot] origins masters
set held [rtm_hold_port_cells {stitch_tx* tx_fwd_clk}]
set delay_cells [get_lib_cells $::env(RTM_ECO_HOLD_CELLS)]
if { [llength $delay_cells] == 0 } {
  utl::error FLW 9420 "eco shift touch: no cells match $::env(RTM_ECO_HOLD_CELLS)"
}
set delay_names [lsort -unique [lmap cell $delay_cells {get_name $cell}]]
unset_dont_use $delay_cells

global_route -start_incremental
remove_fillers
set table [rtm_delay_table $found $delay_names]
lassign [rtm_delay_passes $endpoints $found $functional $table $margin $setup_keep] spent short
rtm_report_misses $endpoints $short "eco shift touch"
set_dont_use $delay_cells
rtm_legalize_changed $masters
rtm_release $held
set after [worst_hold]

# route the nets of the new and moved cells in this session
set changed [rtm_changed_cells $origins $masters]
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco shift touch: worst shift-mode hold $before ps before, $after ps after (wires of new nets estimated), [llength $changed] cells new or moved, [dict size $nets] nets routed again"
set ::rtm_eco_route_inline 1
source $::env(RTM_LEVEL_DIR)/eco_route.tcl
