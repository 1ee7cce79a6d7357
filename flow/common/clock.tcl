# Clock tree hooks

# Read the constraints again with the tree built. The port budgets then
# count from the mean register clock arrival, which the flow's own repair
# step would not see, so repair runs here instead. Repair is capped because
# paths that only a constraint or RTL change can close otherwise keep it
# busy for far longer than the rest of the step.
set ::clock_tree_built 1
read_sdc $::env(RTM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffer the scan enable
# The top is placed with scan_en held by case analysis, which leaves its
# net of some 6,700 pins unbuffered.
repair_design_helper
repair_timing_helper -max_iterations 1000
detailed_placement
source $::env(RTM_FLOW)/common/connect_supply.tcl
