# Functional setup slack of the routed top, for the shift-mode hold ECO
#
# The top's shift-mode hold step repaired hold with the shift constraints
# alone, and in run t12 its cells on the stitch RX inputs took functional
# setup at the partitions' stitch_rx_data pins to -66.3 ps, which three
# rounds of functional repair did not mend. This step writes the
# functional setup slack of every register data pin, partition and SRAM
# input pin and output port at SS (eco_setup_slack.txt), timed with the
# sign-off constraints and the round's extraction; the shift-mode hold step
# keeps each of its delay cells within that slack (flow/common/shift_delay.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
# read the constraints again once the tree counts, as eco_repair.tcl does
file copy -force $::env(RTM_ROOT)/sdc/rtm_top/func.sdc $::env(RESULTS_DIR)/eco_func.sdc
load_design 5_route.odb eco_func.sdc
read_spef $::env(RESULTS_DIR)/5_route.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/eco_func.sdc
read_spef $::env(RESULTS_DIR)/5_route.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# gather the endpoints
set pins [concat [all_registers -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}

# write their slack
set written 0
set stream [open $::env(RESULTS_DIR)/eco_setup_slack.txt w]
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if { $slack == "" || ![string is double -strict $slack] || $slack > 1e6 } {
    continue
  }
  puts $stream [list [get_full_name $pin] [format %.2f $slack]]
  incr written
}
close $stream
if { $written == 0 } {
  utl::error FLW 9610 "eco func slack: no endpoint has a functional setup slack"
}
puts "eco func slack: worst functional setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS, slack of $written endpoints written"
