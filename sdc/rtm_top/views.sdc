# rtm_top constraints for the timing views

# The views carry no driving cell, no load, no derate and no forwarded
# clock. The chip applies its own drivers and derates to the block's arcs,
# and a clock defined on a tx_fwd_clk port would take the path from
# core_clk out of the view.
set period 941.2

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
foreach channel {0 1 2 3} {
    create_clock -name rx_fwd_clk$channel -period $period [get_ports "rx_fwd_clk\[$channel\]"]
}

# Mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
