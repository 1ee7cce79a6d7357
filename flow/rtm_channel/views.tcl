# Partition timing views

source $::env(SCRIPTS_DIR)/load.tcl

# load the stage with the view constraints
set stem $::env(ABSTRACT_SOURCE)
load_design $stem.odb views.sdc

# take parasitics from placement or routing
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { [string match "4_*" $stem] || [string match "5_*" $stem] || [string match "6_*" $stem] } {
  set_propagated_clock [all_clocks]
}

# write one corner, as the session holds only that corner's libraries
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
