# rtm_channel: one channel partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# The outline at RTL freeze: the core at 52% utilization of the routed cell
# area, in a 6:1 strip of four partitions (about 152.2 x 56.2 um), with
# about two rows for growth in closure
[[goal]]
figure = "die_area_um2"
max = 8700.0
