# Extract the parasitics of a routed database into a SPEF, and nothing else

# extract_parasitics drops the wires' patches from the database in memory,
# so a session that extracts must not write the database: an ECO step reads
# the SPEF that this session writes, with the database as routing left it.
# Writing the partition's database after extracting in the same session
# left 9,148 Min_Area and 2,748 Corner_Spacing violations at sign-off, and
# the top's repair ECO that did the same diverged in detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_EXTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(RTM_EXTRACT_SOURCE).spef
puts "extract: $::env(RTM_EXTRACT_SOURCE).spef written"
