# rtm_channel constraints for the timing views

# The views carry no driving cell, no derate and no forwarded clock. The top
# applies its own drivers and derates to the partition's arcs, and it defines
# the forwarded clocks on its own ports, so each view must keep the path from
# core_clk to tx_fwd_clk as an arc.
set period 941.2

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_fwd_clk -period $period [get_ports rx_fwd_clk]

# Mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
