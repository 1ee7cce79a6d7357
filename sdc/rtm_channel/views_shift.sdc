# rtm_channel constraints for the shift-mode timing views

# In shift mode the tester's scan clock enters on core_clk and the rx_fwd_clk
# mux passes the same pin, so rx_fwd_clk carries no clock and every register,
# the receive side's too, is timed against core_clk. As in the functional
# views, there is no driving cell, no derate and no forwarded clock.
# the scan clock of the top's shift mode
set period 10000.0

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]

# Input transition budget, as in the functional views
set ::rtm_input_budget 80
set input_transition $::rtm_input_budget
if { [info exists ::env(CORNERS)] && $::env(CORNERS) == "fast" } {
  set input_transition 0
}
set_input_transition $input_transition [all_inputs]
set_input_transition 0 [get_ports {core_clk rx_fwd_clk}]

# Mode
# scan_en stays free, so the views hold both shift and capture arcs.
set_case_analysis 1 [get_ports scan_mode]
