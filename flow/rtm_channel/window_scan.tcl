# Stitch TX window at one corner

# The session holds one corner, because with both the forwarded clock gets
# the fast corner's latency at the slow one. Each pair of cells for the
# forwarded-clock branch is timed on the routed database with extracted
# parasitics, and the worst setup and hold slack over the 136 wires is
# written to a table for eco_window.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_ECO_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(RTM_ROOT)/sdc/rtm_channel/func.sdc
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set block [ord::get_db_block]
set ports [get_ports {stitch_tx_data[*]}]

proc worst_slack { ports delay } {
  set path [lindex [find_timing_paths -to $ports -path_delay $delay -group_path_count 1] 0]
  if { $path == "" } {
    utl::error FLW 9401 "window scan: no $delay path to the stitch TX pins"
  }
  return [get_property $path slack]
}

# try each pair of branch cells
set table [open $::env(RESULTS_DIR)/window_$corner.txt w]
foreach name {tx_fwd_delay_0 tx_fwd_delay_1} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9402 "window scan: $name not found"
  }
  dict set original $name [[$inst getMaster] getName]
  $inst setDoNotTouch 0
}
foreach leaf_copy $::env(RTM_ECO_LEAF_CELLS) {
  foreach delay $::env(RTM_ECO_DELAY_CELLS) {
    replace_cell [get_cells tx_fwd_delay_0] $leaf_copy
    replace_cell [get_cells tx_fwd_delay_1] $delay

    # The forwarded clock's latency is cached with the generated clock, so
    # every delay is computed again.
    sta::delays_invalid
    set setup [worst_slack $ports max]
    set hold [worst_slack $ports min]
    puts [format "window %s %s %s setup %.1f hold %.1f" $corner $leaf_copy $delay $setup $hold]
    puts $table [format "%s %s %.2f %.2f" $leaf_copy $delay $setup $hold]
  }
}
close $table
