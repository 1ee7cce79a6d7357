# rtm_top functional mode

source /opt/signoff/sdc.tcl

set period 941.2

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
foreach channel {0 1 2 3} {
    create_clock -name rx_fwd_clk$channel -period $period [get_ports "rx_fwd_clk\[$channel\]"]
}

# Each forwarded clock is the inverted gated core clock. Its falling edge
# leaves with the data launched on the same core_clk rising edge.
foreach channel {0 1 2 3} {
    create_generated_clock -name tx_fwd_clk$channel -source [get_ports core_clk] -divide_by 1 -invert \
        [get_ports "tx_fwd_clk\[$channel\]"]
}

set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_fwd_clk*}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_fwd_clk*}]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# A forwarded clock and its data share one core_clk edge, so only skew is left.
set_clock_uncertainty -setup 1 [get_clocks tx_fwd_clk*]
set_clock_uncertainty -hold 1 [get_clocks tx_fwd_clk*]

# Mode
# Select the functional clocks at the root muxes and keep the scan muxes in functional position.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Hold the scan data inputs low. In functional mode the chip's test controller
# parks them, and with scan_en low no register takes its scan input, so the
# paths from these pins to the chains' first scan inputs carry no data.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Stitch RX: data stable 320 ps either side of the forwarded clock edge at the pins
foreach channel {0 1 2 3} {
    set stitch_rx [get_ports "stitch_rx${channel}_data\[*\]"]
    set_input_delay -clock rx_fwd_clk$channel -max [expr {$period - 320.0}] $stitch_rx
    set_input_delay -clock rx_fwd_clk$channel -min 320 $stitch_rx
}

# Stitch TX: each wire within 25 ps of its forwarded clock at the pins
foreach channel {0 1 2 3} {
    set stitch_tx [get_ports "stitch_tx${channel}_data\[*\]"]
    set_output_delay -clock tx_fwd_clk$channel -clock_fall -max -25 $stitch_tx
    set_output_delay -clock tx_fwd_clk$channel -clock_fall -min 25 $stitch_tx

    # Compare data with the forwarded clock edge of the same core_clk cycle.
    # The launch register and the forwarded clock's falling edge both come from
    # one rising edge of the gated core clock, so that edge pair is the real
    # one; the bench's scoreboard checks the capture half a period later.
    set_multicycle_path -setup 0 -to $stitch_tx
    set_multicycle_path -hold -1 -to $stitch_tx
}

# Router ports and core reset: 425 ps outside, from the mean register clock
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {flit_in_data[*] flit_in_valid flit_out_credit core_rst_n}]
set core_outputs [get_ports {flit_out_data[*] flit_out_valid flit_in_credit}]
set_input_delay {*}$core_outside -max 425 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 425 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite: 800 ps outside, from the mean register clock
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric_outside -max 800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports carry no functional data. They keep a short outside budget, so
# that the wires from the west edge to the far partitions' scan pins, which
# take half a period inside the partitions, still fit the cycle. Nothing
# reads scan_out in functional mode (each shows the last register of a
# chain), so it gets only 20 ps outside there, for the chip's wire to its
# scan pads: the wires from the east partitions' scan_out pins to the west
# edge take the rest of the cycle, and they stay timed. The requirements'
# 4 ns scan budgets bind in shift mode.
set_input_delay {*}$core_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 20 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Crossings
# core_clk, the four rx_fwd_clk and fabric_clk are unrelated. Synchronized
# controls, Gray pointers, handshake data and quasi-static status cross with
# the faster clock's period as the bound on wire and logic delay, and the hold
# check is meaningless between unrelated phases.
set async_clocks {core_clk fabric_clk rx_fwd_clk0 rx_fwd_clk1 rx_fwd_clk2 rx_fwd_clk3}
foreach from $async_clocks {
    foreach to $async_clocks {
        if {$from eq $to} continue
        if {[string match rx_fwd_clk* $from] && [string match rx_fwd_clk* $to]} continue
        if {($from eq "fabric_clk" && [string match rx_fwd_clk* $to]) || ($to eq "fabric_clk" && [string match rx_fwd_clk* $from])} continue
        set_max_delay $period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Quasi-static training controls
# COUNT_INDEX and the forced-bad mask change only by a register write. The
# partitions sample the mask once per training, and the selected count is
# read back through the status snapshot about ten fabric cycles after the
# write, so two periods bound their paths into the partitions' rx_fwd_clk
# registers, as in the partition's own constraints.
set quasi_static {}
foreach partition [get_cells -filter "ref_name == rtm_channel"] {
    foreach pattern {cfg_count_index* cfg_force_bad*} {
        foreach pin [get_pins -of_objects $partition -filter "name =~ $pattern"] {
            lappend quasi_static $pin
        }
    }
}
set_max_delay [expr {2 * $period}] -ignore_clock_latency -to $quasi_static

# Status snapshot
# The fabric side loads the word and count selects in the cycle that toggles
# the snapshot request, and the core side takes the snapshot only once that
# toggle has passed its two-stage synchronizer, so the selects are settled
# two core periods before the snapshot registers sample. The partitions'
# bad-wire masks and error counts change only while the link trains or a core
# reset clears them, and a snapshot taken then is replaced by the next. The
# count that a partition selects also changes after a capture that carries a
# new COUNT_INDEX, at least a round trip before the next capture. Two periods
# bound both groups of paths across the strip into the snapshot.
set snapshot_registers [get_cells {u_ahb_regs.u_status.snapshot_mask* u_ahb_regs.u_status.snapshot_count*}]
set snapshot_selects [get_cells {u_ahb_regs.u_status.request_map_index* u_ahb_regs.u_status.request_count_channel*}]
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from $snapshot_selects -to $snapshot_registers
set partition_status {}
foreach partition [get_cells -filter "ref_name == rtm_channel"] {
    foreach pattern {sts_bad_mask* sts_error_count*} {
        foreach pin [get_pins -of_objects $partition -filter "name =~ $pattern"] {
            lappend partition_status $pin
        }
    }
}
set_max_delay [expr {2 * $period}] -ignore_clock_latency -through $partition_status -to $snapshot_registers
