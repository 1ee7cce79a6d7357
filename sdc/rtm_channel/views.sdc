# rtm_channel constraints for the timing views

# The views carry no driving cell, no derate and no forwarded clock. The top
# applies its own drivers and derates to the partition's arcs, and it defines
# the forwarded clocks on its own ports, so each view must keep the path from
# core_clk to tx_fwd_clk as an arc.
set period 941.2

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_fwd_clk -period $period [get_ports rx_fwd_clk]

# Input transition budget
# Each input arc of a view takes one value, at the input transition of the
# session that writes it. The views were first written at 0 ps, while the
# top's long wires reached the partitions' data inputs with up to 1.5 ns at
# SS (run e3: 464 of 1,716 input pins over 100 ps, among them
# tx_slice_data, core_rst_n, fifo_run and the configuration pins), so the
# top timed those pins through arcs that were too short: flat timing missed
# functional setup by 25.9 ps into partition 3 through core_rst_n, at
# 430 ps of transition, where the view met it. Each data input now carries
# a budget of 80 ps, which views.tcl writes into every view as the pin's
# max_transition, so that the top's repair steps buffer to it and sign-off
# checks it. The slow and typical views are written at that transition,
# which gives the longest setup arcs; the fast view, which binds hold, at
# 0 ps, which gives the longest hold arcs. The clock inputs come from the
# top's trees and keep 0 ps.
set ::rtm_input_budget 80
set input_transition $::rtm_input_budget
if { [info exists ::env(CORNERS)] && $::env(CORNERS) == "fast" } {
  set input_transition 0
}
set_input_transition $input_transition [all_inputs]
set_input_transition 0 [get_ports {core_clk rx_fwd_clk}]

# Mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
