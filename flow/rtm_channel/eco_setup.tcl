# Functional setup ECO on the routed partition, at the slow corner, ahead
# of the shift-mode hold ECO
#
# The flow's last setup repair is at global routing, where run m11 left
# the stitch TX launch registers' reset (core_rst_n into u_tx_shift.wires)
# at -13.1 ps, and nothing after it repaired functional setup. This step
# repairs setup with the functional constraints and the extraction of the
# window scans (the routed database before the ECO), with the stitch TX
# port cells and every held cell left as they are.
#
# It then writes the functional setup slack of every register data pin and
# output port at SS (eco_setup_slack.txt), which the shift-mode hold ECO
# reads as the delay that it may add in front of each endpoint: in run
# m11, that step's repair_timing saw only the shift constraints, and its
# delay cells on core_rst_n, fifo_run and fifo_stop_arm took functional
# setup to -136.8 ps at SS in sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_ECO_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RTM_ROOT)/sdc/rtm_channel/func.sdc
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/window_slow.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(RTM_FLOW)/common/eco_place.tcl

proc worst_setup { } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# cells that an earlier step listed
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

lassign [rtm_cell_snapshot] origins masters
set held [rtm_hold_port_cells {stitch_tx* tx_fwd_clk}]
set before [worst_setup]
remove_fillers
repair_timing -setup -setup_margin $::env(RTM_ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
rtm_legalize_changed $masters
rtm_release $held
set after [worst_setup]
set changed [rtm_changed_cells $origins $masters]
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt w]
foreach name [lsort -unique [concat $listed $changed]] {
  puts $stream $name
}
close $stream
puts "eco setup: worst functional setup $before ps before, $after ps after at SS (wires of new nets estimated), [llength $changed] cells new, moved or resized"

# functional setup slack of each register data pin and output port, in ps
set written 0
set stream [open $::env(RESULTS_DIR)/eco_setup_slack.txt w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if { $slack == "" || ![string is double -strict $slack] || $slack > 1e6 } {
    continue
  }
  puts $stream [list [get_full_name $pin] [format %.2f $slack]]
  incr written
}
close $stream
if { $written == 0 } {
  utl::error FLW 9416 "eco setup: no endpoint has a functional setup slack"
}
puts "eco setup: functional setup slack of $written endpoints written"
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
