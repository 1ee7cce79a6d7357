# rtm_top: the block top, with four rtm_channel partitions as hardened macros
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.5
macro_mw.fakeregfile_64x64 = 2.5

# The forwarded clock and its data leave from one core_clk edge, so jitter is common to both
# and the TX requirement (137 pins within 50 ps) is a pure skew bound on that edge.
[[timing.clock]]
name = ["tx_fwd_clk*"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.001, 0.001]

[[timing.clock]]
name = ["core_clk", "rx_fwd_clk*"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tx_fwd_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# stitch TX: every data pin within 25 ps of its forwarded clock at the pin
[[timing.port]]
name = ["stitch_tx*"]
modes = ["func"]
output_ns = [0.025, -0.025]
against = "pin"

# stitch RX: data stable from 320 ps before to 320 ps after the forwarded clock edge at the pin
[[timing.port]]
name = ["stitch_rx*"]
modes = ["func"]
input_ns = [0.320, 0.6212]
against = "pin"

[[timing.port]]
name = ["flit_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port, when the tester shifts on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_payload_gbps"
min = 510.0

# The outline at RTL freeze: a 6:1 strip of about 655 x 109 um, with the
# partitions at 52% utilization and the SRAM band above them
[[goal]]
figure = "die_area_um2"
max = 72500.0
