# rtm_top scan shift mode

source /opt/signoff/sdc.tcl

set period 10000.0

# Clocks
# The root muxes pass scan_clk to the core, fabric and rx_fwd_clk trees.
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Hold only scan_mode. scan_en stays free, so capture paths between the trees
# are timed as well as shift paths.
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port against scan_clk
# The functional clock ports only feed the root muxes in this mode, and the
# rx_fwd_clk ports feed the partitions' muxes, which select scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {stitch_rx*_data[*] rx_fwd_clk[*] flit_in_data[*] flit_in_valid flit_out_credit core_rst_n ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
