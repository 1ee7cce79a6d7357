# Top clock step

# The stock sequence, with the flow's don't-use bar set once the trees are
# built, ahead of every repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# place the trunk and name the builder's nets
source $::env(RTM_LEVEL_DIR)/trunk.tcl
repair_clock_inverters

# build the trees
# The builder treats the driver of each tree net that is neither a buffer
# nor fixed as a clock gate, and clones it onto the groups of its sinks
# that a long Steiner edge separates; the clones' nets get no tree. In run
# m11 it so left the fabric mux with 12 of its 794 registers and hung the
# rest on clones with about 2 ns of clock arrival. The tree nets' drivers
# (the fabric mux, the two flit-path gates and the ungated tap) are held
# FIRM while the builder runs, and their status is restored after it.
set held_roots {}
foreach name $::env(RTM_CTS_TREE_NETS) {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    utl::error FLW 9320 "cts: tree net $name has no driving cell"
  }
  set root [[$net getFirstOutput] getInst]
  lappend held_roots $root [$root getPlacementStatus]
  $root setPlacementStatus FIRM
}
clock_tree_synthesis {*}$::env(CTS_ARGS)
foreach {root status} $held_roots {
  $root setPlacementStatus $status
}
set_dont_use $::env(DONT_USE_CELLS)

# legalize
estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# balance, buffer the test ports and repair
source $::env(RTM_LEVEL_DIR)/clock.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
