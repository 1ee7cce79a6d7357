# rtm_channel functional mode

source /opt/signoff/sdc.tcl

set period 941.2

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_fwd_clk -period $period [get_ports rx_fwd_clk]

# The forwarded clock is the inverted gated core clock. Its falling edge leaves
# with the data launched on the same core_clk rising edge.
create_generated_clock -name tx_fwd_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fwd_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_fwd_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_fwd_clk}]

# The forwarded clock and its data share one core_clk edge, so only skew is left.
set_clock_uncertainty -setup 1 [get_clocks tx_fwd_clk]
set_clock_uncertainty -hold 1 [get_clocks tx_fwd_clk]

# Mode
# Select the functional clocks at the rx_fwd_clk mux and keep the scan muxes in functional position.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Hold the scan data inputs low. In functional mode the chip's test controller
# parks them, and with scan_en low no register takes its scan input, so the
# paths from these pins to the chains' first scan inputs carry no data.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Stitch RX: data stable 320 ps either side of the forwarded clock edge at the pins
set stitch_rx [get_ports {stitch_rx_data[*]}]
set_input_delay -clock rx_fwd_clk -max [expr {$period - 320.0}] $stitch_rx
set_input_delay -clock rx_fwd_clk -min 320 $stitch_rx

# Stitch TX: each wire within 20 ps of the forwarded clock at the pins. The
# top keeps 5 ps of the 25 ps window for its short routes to the die edge.
set stitch_tx [get_ports {stitch_tx_data[*]}]
set_output_delay -clock tx_fwd_clk -clock_fall -max -20 $stitch_tx
set_output_delay -clock tx_fwd_clk -clock_fall -min 20 $stitch_tx

# Compare data with the forwarded clock edge of the same core_clk cycle. The
# launch register and the forwarded clock's falling edge both come from one
# rising edge of the gated core clock, so that edge pair is the real one; the
# partner captures on the rising edge half a period later, which the bench's
# scoreboard checks on every flit.
set_multicycle_path -setup 0 -to $stitch_tx
set_multicycle_path -hold -1 -to $stitch_tx

# Inner edge: half the period for the top's wires, measured from the mean register clock
set inner_inputs [get_ports {core_rst_n gate_enable tx_slice_data[*] cfg_* fifo_run fifo_stop_arm fifo_rd_en}]
set inner_outputs [get_ports {rx_slice_data[*] fifo_level[*] fifo_overflow fifo_underflow sts_* wake_request}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470.6 $inner_inputs
set_input_delay {*}$core_outside -min 40 $inner_inputs
set_output_delay {*}$core_outside -max 470.6 $inner_outputs
set_output_delay {*}$core_outside -min 0 $inner_outputs

# Scan ports carry no functional data.
set_input_delay {*}$core_outside -max 470.6 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 470.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Crossings between core_clk and rx_fwd_clk
# The two clocks are mesochronous with an unknown phase. Gray pointers, the
# FIFO words they qualify, the synchronized controls and the quasi-static
# training results cross with one period as the bound on wire and logic delay,
# and the hold check is meaningless between unrelated phases.
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks rx_fwd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk]
set_false_path -hold -from [get_clocks rx_fwd_clk] -to [get_clocks core_clk]

# Quasi-static training controls
# COUNT_INDEX and the forced-bad mask change only by a register write. The
# mask is sampled once per training, and the selected count is read back
# through the status snapshot about ten fabric cycles after the write, so two
# periods bound them.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports {cfg_count_index[*] cfg_force_bad[*]}] -to [get_clocks rx_fwd_clk]
