# rtm_channel scan shift mode

source /opt/signoff/sdc.tcl

set period 10000.0

# Clocks
# The tester drives scan_clk on the core_clk pin, and the rx_fwd_clk mux
# passes the same pin, so one clock runs every tree.
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The forwarded clock leaves the partition in this mode too, inverted from
# the gated scan clock, so the pin is a clock output and not data.
create_generated_clock -name tx_fwd_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fwd_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_fwd_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_fwd_clk]

# Mode
# Hold only scan_mode. scan_en stays free, so capture paths between the trees
# are timed as well as shift paths.
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port but the stitch ports against scan_clk's mean register arrival
# rx_fwd_clk carries no clock in this mode and only feeds the mux.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {core_rst_n gate_enable tx_slice_data[*] cfg_* fifo_run fifo_stop_arm fifo_rd_en scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set data_outputs [get_ports {rx_slice_data[*] fifo_level[*] fifo_overflow fifo_underflow sts_* wake_request scan_out[*]}]
set_output_delay {*}$scan_outside -max 4000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# Stitch ports against the core_clk pin
# In this mode one scan_clk edge launches a stitch TX register of this copy
# and captures a stitch RX register of the turned copy, whose core_clk pin
# takes the edge at the same time within the hold uncertainty. The partner
# is this block, so one budget at the pins serves both sides: each TX wire
# reaches its pin no earlier than stitch_shift_hold after the pin's edge
# (the output's hold check), and each RX input is timed as arriving then
# (the input's hold check). Both checks together time the whole capture
# across the stitch (Bombazine-RTM specification, Stitch ports in shift
# mode, which derives the figure).
set stitch_shift_hold 75
set stitch_rx [get_ports {stitch_rx_data[*]}]
set_input_delay -clock scan_clk -max 4000 $stitch_rx
set_input_delay -clock scan_clk -min $stitch_shift_hold $stitch_rx
set stitch_tx [get_ports {stitch_tx_data[*]}]
set_output_delay -clock scan_clk -max 4000 $stitch_tx
set_output_delay -clock scan_clk -min [expr {-$stitch_shift_hold}] $stitch_tx
