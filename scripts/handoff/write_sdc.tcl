# Constraints of one mode for the hand-off

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# load the routed level with its parasitics
# The parasitics come before the constraints, because each port budget
# takes its reference register from the clock arrivals.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# resolve the constraints and write them out
set source $::env(RTM_ROOT)/sdc/$::env(DESIGN_NAME)/$::env(RTM_MODE).sdc
set target $::env(RTM_SDC_OUT)
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $target
puts "write sdc: $source resolved at the $::env(CORNERS) corner into $target"
