# rtm_channel sign-off configuration
include = "signoff/rtm_channel.limits.toml"
design = "designs/rtm_channel.json"

[vars]
run = "main"

[files]
synth = "build/rtm_channel/$run/results/asap7/rtm_channel/base/1_2_yosys.v"
odb = "build/rtm_channel/$run/results/asap7/rtm_channel/base/6_final.odb"
gds = "build/rtm_channel/$run/results/asap7/rtm_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rtm_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtm_channel/shift.sdc"]

# Partition budgets, derived in the specification's floorplan and clocking sections
[[timing.port]]
name = ["stitch_rx_data*"]
modes = ["func"]
input_ns = [0.320, 0.6212]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["stitch_tx_data*"]
modes = ["func"]
output_ns = [0.020, -0.020]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_rst_n", "gate_enable", "tx_slice_data*", "cfg_*", "fifo_run", "fifo_stop_arm", "fifo_rd_en"]
modes = ["func"]
input_ns = [0.040, 0.4706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rx_slice_data*", "fifo_level*", "fifo_overflow", "fifo_underflow", "sts_*", "wake_request"]
modes = ["func"]
output_ns = [0.0, 0.4706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no functional data; half a period keeps them timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.4706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk", "rx_fwd_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_fwd_clk"]
modes = ["func"]
load_ff = 4

# In shift mode the stitch ports count from the core_clk pin: a TX wire of
# this copy is captured by an RX register of the turned copy on the same
# scan_clk edge, and the partner is this block, so the TX outputs promise
# the earliest arrival that the RX inputs assume (75 ps after the pin,
# derived in the specification, Stitch ports in shift mode).
[[timing.port]]
name = ["stitch_rx_data*"]
modes = ["shift"]
input_ns = [0.075, 4.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["stitch_tx_data*"]
modes = ["shift"]
output_ns = [-0.075, 4.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The 136 stitch TX launch registers hang one buffer below the regional gate
# on the launch spine, beside the forwarded-clock branch, so that every wire
# leaves within the window of its forwarded clock at the pins. They are
# clocked ahead of the core tree by design, and their outputs are timed
# against the forwarded clock at the pin, not against the mean register
# arrival.
[[timing.offset]]
name = ["u_tx_shift.wires*"]
reason = "launch registers of the stitch TX wires, clocked apart on the launch spine and timed against tx_fwd_clk at the pins"

# The SRAMs sit in the top, which the bench simulates around the partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
# Every flop becomes its scan twin after synthesis, with SE on scan_en, so the
# netlists are compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis"

# The receive chains end on receive-tree registers. In functional mode their
# scan_out ports carry that register's value, which nothing reads; in shift
# mode both trees run on scan_clk.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out shows the last register of a receive chain, read only in shift mode, where every tree runs on scan_clk"

# Crossings between core_clk and rx_fwd_clk
[[crossing]]
scheme = "synchroniser"
from = ["fifo_run", "fifo_stop_arm"]
to = ["u_fifo.u_run_sync.stage", "u_fifo.u_arm_sync.stage"]
modes = ["func"]
gated_by = ["u_rx_reset.u_reset_sync.stage[1]"]
reason = "write-side levels from the top, each taken into rx_fwd_clk by rtm_sync, whose stages the receive reset clears"

# Synthesis merges the top Gray bit of the write pointer with the top binary
# bit, so that register carries the name wr_bin[3].
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.wr_gray", "u_fifo.wr_bin[3]"]
gated_by = ["u_rx_reset.u_reset_sync.stage[1]", "u_rx_reset.rx_ready"]
reason = "Gray pointers of the receive FIFO, one rtm_sync a bit; the write side's synchronizers are cleared by the receive reset, the read side's by the FIFO's read reset (core_rst_n and the receive side's ready flag)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_flag", "u_activity.toggle", "u_rx_train.train_done"]
gated_by = ["u_rx_reset.rx_ready"]
reason = "sticky overflow flag, activity toggle and training done flag, each a receive-domain register through rtm_sync; the overflow flag's synchronizer is cleared by the FIFO's read reset (core_rst_n and the receive side's ready flag)"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.reset_seen"]
to = ["u_rx_reset.u_reset_sync.stage"]
modes = ["func"]
reason = "the receive reset follows reset_seen, a core_clk register that core_rst_n clears, through two flops on rx_fwd_clk"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.u_reset_sync.stage[1]"]
modes = ["func"]
reason = "the receive reset comes back to core_clk through rtm_sync for sts_rx_ready"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only after the synchronized write pointer has counted them"

[[crossing]]
scheme = "static"
from = ["cfg_force_bad", "cfg_count_index"]
reason = "quasi-static training controls, written only while the receive side does not use them, bounded by two periods"

[[crossing]]
scheme = "static"
from = ["u_rx_train.bad_mask", "u_rx_train.bad_count", "u_prbs_check.selected_count"]
reason = "training results, stable while sts_train_done is high, read through the top's status snapshot"

# Power
# Power is taken over the steady traffic window of the workload run. The feed
# points are the vias of the top's M6 partition grid on the M5 straps, 5.4 um
# apart each way, in the partition's own coordinates. The two lists are
# written by scripts/power_sources.py from the partition's outline.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["M5", 2.472, 1.884], ["M5", 7.872, 1.884], ["M5", 13.272, 1.884], ["M5", 18.672, 1.884], ["M5", 24.072, 1.884], ["M5", 29.472, 1.884], ["M5", 34.872, 1.884], ["M5", 40.272, 1.884], ["M5", 45.672, 1.884], ["M5", 51.072, 1.884], ["M5", 56.472, 1.884], ["M5", 61.872, 1.884], ["M5", 67.272, 1.884], ["M5", 72.672, 1.884], ["M5", 78.072, 1.884], ["M5", 83.472, 1.884], ["M5", 88.872, 1.884], ["M5", 94.272, 1.884], ["M5", 99.672, 1.884], ["M5", 105.072, 1.884], ["M5", 110.472, 1.884], ["M5", 115.872, 1.884], ["M5", 121.272, 1.884], ["M5", 126.672, 1.884], ["M5", 132.072, 1.884], ["M5", 137.472, 1.884], ["M5", 142.872, 1.884], ["M5", 148.272, 1.884],
  ["M5", 2.472, 7.284], ["M5", 7.872, 7.284], ["M5", 13.272, 7.284], ["M5", 18.672, 7.284], ["M5", 24.072, 7.284], ["M5", 29.472, 7.284], ["M5", 34.872, 7.284], ["M5", 40.272, 7.284], ["M5", 45.672, 7.284], ["M5", 51.072, 7.284], ["M5", 56.472, 7.284], ["M5", 61.872, 7.284], ["M5", 67.272, 7.284], ["M5", 72.672, 7.284], ["M5", 78.072, 7.284], ["M5", 83.472, 7.284], ["M5", 88.872, 7.284], ["M5", 94.272, 7.284], ["M5", 99.672, 7.284], ["M5", 105.072, 7.284], ["M5", 110.472, 7.284], ["M5", 115.872, 7.284], ["M5", 121.272, 7.284], ["M5", 126.672, 7.284], ["M5", 132.072, 7.284], ["M5", 137.472, 7.284], ["M5", 142.872, 7.284], ["M5", 148.272, 7.284],
  ["M5", 2.472, 12.684], ["M5", 7.872, 12.684], ["M5", 13.272, 12.684], ["M5", 18.672, 12.684], ["M5", 24.072, 12.684], ["M5", 29.472, 12.684], ["M5", 34.872, 12.684], ["M5", 40.272, 12.684], ["M5", 45.672, 12.684], ["M5", 51.072, 12.684], ["M5", 56.472, 12.684], ["M5", 61.872, 12.684], ["M5", 67.272, 12.684], ["M5", 72.672, 12.684], ["M5", 78.072, 12.684], ["M5", 83.472, 12.684], ["M5", 88.872, 12.684], ["M5", 94.272, 12.684], ["M5", 99.672, 12.684], ["M5", 105.072, 12.684], ["M5", 110.472, 12.684], ["M5", 115.872, 12.684], ["M5", 121.272, 12.684], ["M5", 126.672, 12.684], ["M5", 132.072, 12.684], ["M5", 137.472, 12.684], ["M5", 142.872, 12.684], ["M5", 148.272, 12.684],
  ["M5", 2.472, 18.084], ["M5", 7.872, 18.084], ["M5", 13.272, 18.084], ["M5", 18.672, 18.084], ["M5", 24.072, 18.084], ["M5", 29.472, 18.084], ["M5", 34.872, 18.084], ["M5", 40.272, 18.084], ["M5", 45.672, 18.084], ["M5", 51.072, 18.084], ["M5", 56.472, 18.084], ["M5", 61.872, 18.084], ["M5", 67.272, 18.084], ["M5", 72.672, 18.084], ["M5", 78.072, 18.084], ["M5", 83.472, 18.084], ["M5", 88.872, 18.084], ["M5", 94.272, 18.084], ["M5", 99.672, 18.084], ["M5", 105.072, 18.084], ["M5", 110.472, 18.084], ["M5", 115.872, 18.084], ["M5", 121.272, 18.084], ["M5", 126.672, 18.084], ["M5", 132.072, 18.084], ["M5", 137.472, 18.084], ["M5", 142.872, 18.084], ["M5", 148.272, 18.084],
  ["M5", 2.472, 23.484], ["M5", 7.872, 23.484], ["M5", 13.272, 23.484], ["M5", 18.672, 23.484], ["M5", 24.072, 23.484], ["M5", 29.472, 23.484], ["M5", 34.872, 23.484], ["M5", 40.272, 23.484], ["M5", 45.672, 23.484], ["M5", 51.072, 23.484], ["M5", 56.472, 23.484], ["M5", 61.872, 23.484], ["M5", 67.272, 23.484], ["M5", 72.672, 23.484], ["M5", 78.072, 23.484], ["M5", 83.472, 23.484], ["M5", 88.872, 23.484], ["M5", 94.272, 23.484], ["M5", 99.672, 23.484], ["M5", 105.072, 23.484], ["M5", 110.472, 23.484], ["M5", 115.872, 23.484], ["M5", 121.272, 23.484], ["M5", 126.672, 23.484], ["M5", 132.072, 23.484], ["M5", 137.472, 23.484], ["M5", 142.872, 23.484], ["M5", 148.272, 23.484],
  ["M5", 2.472, 28.884], ["M5", 7.872, 28.884], ["M5", 13.272, 28.884], ["M5", 18.672, 28.884], ["M5", 24.072, 28.884], ["M5", 29.472, 28.884], ["M5", 34.872, 28.884], ["M5", 40.272, 28.884], ["M5", 45.672, 28.884], ["M5", 51.072, 28.884], ["M5", 56.472, 28.884], ["M5", 61.872, 28.884], ["M5", 67.272, 28.884], ["M5", 72.672, 28.884], ["M5", 78.072, 28.884], ["M5", 83.472, 28.884], ["M5", 88.872, 28.884], ["M5", 94.272, 28.884], ["M5", 99.672, 28.884], ["M5", 105.072, 28.884], ["M5", 110.472, 28.884], ["M5", 115.872, 28.884], ["M5", 121.272, 28.884], ["M5", 126.672, 28.884], ["M5", 132.072, 28.884], ["M5", 137.472, 28.884], ["M5", 142.872, 28.884], ["M5", 148.272, 28.884],
  ["M5", 2.472, 34.284], ["M5", 7.872, 34.284], ["M5", 13.272, 34.284], ["M5", 18.672, 34.284], ["M5", 24.072, 34.284], ["M5", 29.472, 34.284], ["M5", 34.872, 34.284], ["M5", 40.272, 34.284], ["M5", 45.672, 34.284], ["M5", 51.072, 34.284], ["M5", 56.472, 34.284], ["M5", 61.872, 34.284], ["M5", 67.272, 34.284], ["M5", 72.672, 34.284], ["M5", 78.072, 34.284], ["M5", 83.472, 34.284], ["M5", 88.872, 34.284], ["M5", 94.272, 34.284], ["M5", 99.672, 34.284], ["M5", 105.072, 34.284], ["M5", 110.472, 34.284], ["M5", 115.872, 34.284], ["M5", 121.272, 34.284], ["M5", 126.672, 34.284], ["M5", 132.072, 34.284], ["M5", 137.472, 34.284], ["M5", 142.872, 34.284], ["M5", 148.272, 34.284],
  ["M5", 2.472, 39.684], ["M5", 7.872, 39.684], ["M5", 13.272, 39.684], ["M5", 18.672, 39.684], ["M5", 24.072, 39.684], ["M5", 29.472, 39.684], ["M5", 34.872, 39.684], ["M5", 40.272, 39.684], ["M5", 45.672, 39.684], ["M5", 51.072, 39.684], ["M5", 56.472, 39.684], ["M5", 61.872, 39.684], ["M5", 67.272, 39.684], ["M5", 72.672, 39.684], ["M5", 78.072, 39.684], ["M5", 83.472, 39.684], ["M5", 88.872, 39.684], ["M5", 94.272, 39.684], ["M5", 99.672, 39.684], ["M5", 105.072, 39.684], ["M5", 110.472, 39.684], ["M5", 115.872, 39.684], ["M5", 121.272, 39.684], ["M5", 126.672, 39.684], ["M5", 132.072, 39.684], ["M5", 137.472, 39.684], ["M5", 142.872, 39.684], ["M5", 148.272, 39.684],
  ["M5", 2.472, 45.084], ["M5", 7.872, 45.084], ["M5", 13.272, 45.084], ["M5", 18.672, 45.084], ["M5", 24.072, 45.084], ["M5", 29.472, 45.084], ["M5", 34.872, 45.084], ["M5", 40.272, 45.084], ["M5", 45.672, 45.084], ["M5", 51.072, 45.084], ["M5", 56.472, 45.084], ["M5", 61.872, 45.084], ["M5", 67.272, 45.084], ["M5", 72.672, 45.084], ["M5", 78.072, 45.084], ["M5", 83.472, 45.084], ["M5", 88.872, 45.084], ["M5", 94.272, 45.084], ["M5", 99.672, 45.084], ["M5", 105.072, 45.084], ["M5", 110.472, 45.084], ["M5", 115.872, 45.084], ["M5", 121.272, 45.084], ["M5", 126.672, 45.084], ["M5", 132.072, 45.084], ["M5", 137.472, 45.084], ["M5", 142.872, 45.084], ["M5", 148.272, 45.084],
  ["M5", 2.472, 50.484], ["M5", 7.872, 50.484], ["M5", 13.272, 50.484], ["M5", 18.672, 50.484], ["M5", 24.072, 50.484], ["M5", 29.472, 50.484], ["M5", 34.872, 50.484], ["M5", 40.272, 50.484], ["M5", 45.672, 50.484], ["M5", 51.072, 50.484], ["M5", 56.472, 50.484], ["M5", 61.872, 50.484], ["M5", 67.272, 50.484], ["M5", 72.672, 50.484], ["M5", 78.072, 50.484], ["M5", 83.472, 50.484], ["M5", 88.872, 50.484], ["M5", 94.272, 50.484], ["M5", 99.672, 50.484], ["M5", 105.072, 50.484], ["M5", 110.472, 50.484], ["M5", 115.872, 50.484], ["M5", 121.272, 50.484], ["M5", 126.672, 50.484], ["M5", 132.072, 50.484], ["M5", 137.472, 50.484], ["M5", 142.872, 50.484], ["M5", 148.272, 50.484]
]
sources.VSS = [
  ["M5", 2.28, 1.5], ["M5", 7.68, 1.5], ["M5", 13.08, 1.5], ["M5", 18.48, 1.5], ["M5", 23.88, 1.5], ["M5", 29.28, 1.5], ["M5", 34.68, 1.5], ["M5", 40.08, 1.5], ["M5", 45.48, 1.5], ["M5", 50.88, 1.5], ["M5", 56.28, 1.5], ["M5", 61.68, 1.5], ["M5", 67.08, 1.5], ["M5", 72.48, 1.5], ["M5", 77.88, 1.5], ["M5", 83.28, 1.5], ["M5", 88.68, 1.5], ["M5", 94.08, 1.5], ["M5", 99.48, 1.5], ["M5", 104.88, 1.5], ["M5", 110.28, 1.5], ["M5", 115.68, 1.5], ["M5", 121.08, 1.5], ["M5", 126.48, 1.5], ["M5", 131.88, 1.5], ["M5", 137.28, 1.5], ["M5", 142.68, 1.5], ["M5", 148.08, 1.5],
  ["M5", 2.28, 6.9], ["M5", 7.68, 6.9], ["M5", 13.08, 6.9], ["M5", 18.48, 6.9], ["M5", 23.88, 6.9], ["M5", 29.28, 6.9], ["M5", 34.68, 6.9], ["M5", 40.08, 6.9], ["M5", 45.48, 6.9], ["M5", 50.88, 6.9], ["M5", 56.28, 6.9], ["M5", 61.68, 6.9], ["M5", 67.08, 6.9], ["M5", 72.48, 6.9], ["M5", 77.88, 6.9], ["M5", 83.28, 6.9], ["M5", 88.68, 6.9], ["M5", 94.08, 6.9], ["M5", 99.48, 6.9], ["M5", 104.88, 6.9], ["M5", 110.28, 6.9], ["M5", 115.68, 6.9], ["M5", 121.08, 6.9], ["M5", 126.48, 6.9], ["M5", 131.88, 6.9], ["M5", 137.28, 6.9], ["M5", 142.68, 6.9], ["M5", 148.08, 6.9],
  ["M5", 2.28, 12.3], ["M5", 7.68, 12.3], ["M5", 13.08, 12.3], ["M5", 18.48, 12.3], ["M5", 23.88, 12.3], ["M5", 29.28, 12.3], ["M5", 34.68, 12.3], ["M5", 40.08, 12.3], ["M5", 45.48, 12.3], ["M5", 50.88, 12.3], ["M5", 56.28, 12.3], ["M5", 61.68, 12.3], ["M5", 67.08, 12.3], ["M5", 72.48, 12.3], ["M5", 77.88, 12.3], ["M5", 83.28, 12.3], ["M5", 88.68, 12.3], ["M5", 94.08, 12.3], ["M5", 99.48, 12.3], ["M5", 104.88, 12.3], ["M5", 110.28, 12.3], ["M5", 115.68, 12.3], ["M5", 121.08, 12.3], ["M5", 126.48, 12.3], ["M5", 131.88, 12.3], ["M5", 137.28, 12.3], ["M5", 142.68, 12.3], ["M5", 148.08, 12.3],
  ["M5", 2.28, 17.7], ["M5", 7.68, 17.7], ["M5", 13.08, 17.7], ["M5", 18.48, 17.7], ["M5", 23.88, 17.7], ["M5", 29.28, 17.7], ["M5", 34.68, 17.7], ["M5", 40.08, 17.7], ["M5", 45.48, 17.7], ["M5", 50.88, 17.7], ["M5", 56.28, 17.7], ["M5", 61.68, 17.7], ["M5", 67.08, 17.7], ["M5", 72.48, 17.7], ["M5", 77.88, 17.7], ["M5", 83.28, 17.7], ["M5", 88.68, 17.7], ["M5", 94.08, 17.7], ["M5", 99.48, 17.7], ["M5", 104.88, 17.7], ["M5", 110.28, 17.7], ["M5", 115.68, 17.7], ["M5", 121.08, 17.7], ["M5", 126.48, 17.7], ["M5", 131.88, 17.7], ["M5", 137.28, 17.7], ["M5", 142.68, 17.7], ["M5", 148.08, 17.7],
  ["M5", 2.28, 23.1], ["M5", 7.68, 23.1], ["M5", 13.08, 23.1], ["M5", 18.48, 23.1], ["M5", 23.88, 23.1], ["M5", 29.28, 23.1], ["M5", 34.68, 23.1], ["M5", 40.08, 23.1], ["M5", 45.48, 23.1], ["M5", 50.88, 23.1], ["M5", 56.28, 23.1], ["M5", 61.68, 23.1], ["M5", 67.08, 23.1], ["M5", 72.48, 23.1], ["M5", 77.88, 23.1], ["M5", 83.28, 23.1], ["M5", 88.68, 23.1], ["M5", 94.08, 23.1], ["M5", 99.48, 23.1], ["M5", 104.88, 23.1], ["M5", 110.28, 23.1], ["M5", 115.68, 23.1], ["M5", 121.08, 23.1], ["M5", 126.48, 23.1], ["M5", 131.88, 23.1], ["M5", 137.28, 23.1], ["M5", 142.68, 23.1], ["M5", 148.08, 23.1],
  ["M5", 2.28, 28.5], ["M5", 7.68, 28.5], ["M5", 13.08, 28.5], ["M5", 18.48, 28.5], ["M5", 23.88, 28.5], ["M5", 29.28, 28.5], ["M5", 34.68, 28.5], ["M5", 40.08, 28.5], ["M5", 45.48, 28.5], ["M5", 50.88, 28.5], ["M5", 56.28, 28.5], ["M5", 61.68, 28.5], ["M5", 67.08, 28.5], ["M5", 72.48, 28.5], ["M5", 77.88, 28.5], ["M5", 83.28, 28.5], ["M5", 88.68, 28.5], ["M5", 94.08, 28.5], ["M5", 99.48, 28.5], ["M5", 104.88, 28.5], ["M5", 110.28, 28.5], ["M5", 115.68, 28.5], ["M5", 121.08, 28.5], ["M5", 126.48, 28.5], ["M5", 131.88, 28.5], ["M5", 137.28, 28.5], ["M5", 142.68, 28.5], ["M5", 148.08, 28.5],
  ["M5", 2.28, 33.9], ["M5", 7.68, 33.9], ["M5", 13.08, 33.9], ["M5", 18.48, 33.9], ["M5", 23.88, 33.9], ["M5", 29.28, 33.9], ["M5", 34.68, 33.9], ["M5", 40.08, 33.9], ["M5", 45.48, 33.9], ["M5", 50.88, 33.9], ["M5", 56.28, 33.9], ["M5", 61.68, 33.9], ["M5", 67.08, 33.9], ["M5", 72.48, 33.9], ["M5", 77.88, 33.9], ["M5", 83.28, 33.9], ["M5", 88.68, 33.9], ["M5", 94.08, 33.9], ["M5", 99.48, 33.9], ["M5", 104.88, 33.9], ["M5", 110.28, 33.9], ["M5", 115.68, 33.9], ["M5", 121.08, 33.9], ["M5", 126.48, 33.9], ["M5", 131.88, 33.9], ["M5", 137.28, 33.9], ["M5", 142.68, 33.9], ["M5", 148.08, 33.9],
  ["M5", 2.28, 39.3], ["M5", 7.68, 39.3], ["M5", 13.08, 39.3], ["M5", 18.48, 39.3], ["M5", 23.88, 39.3], ["M5", 29.28, 39.3], ["M5", 34.68, 39.3], ["M5", 40.08, 39.3], ["M5", 45.48, 39.3], ["M5", 50.88, 39.3], ["M5", 56.28, 39.3], ["M5", 61.68, 39.3], ["M5", 67.08, 39.3], ["M5", 72.48, 39.3], ["M5", 77.88, 39.3], ["M5", 83.28, 39.3], ["M5", 88.68, 39.3], ["M5", 94.08, 39.3], ["M5", 99.48, 39.3], ["M5", 104.88, 39.3], ["M5", 110.28, 39.3], ["M5", 115.68, 39.3], ["M5", 121.08, 39.3], ["M5", 126.48, 39.3], ["M5", 131.88, 39.3], ["M5", 137.28, 39.3], ["M5", 142.68, 39.3], ["M5", 148.08, 39.3],
  ["M5", 2.28, 44.7], ["M5", 7.68, 44.7], ["M5", 13.08, 44.7], ["M5", 18.48, 44.7], ["M5", 23.88, 44.7], ["M5", 29.28, 44.7], ["M5", 34.68, 44.7], ["M5", 40.08, 44.7], ["M5", 45.48, 44.7], ["M5", 50.88, 44.7], ["M5", 56.28, 44.7], ["M5", 61.68, 44.7], ["M5", 67.08, 44.7], ["M5", 72.48, 44.7], ["M5", 77.88, 44.7], ["M5", 83.28, 44.7], ["M5", 88.68, 44.7], ["M5", 94.08, 44.7], ["M5", 99.48, 44.7], ["M5", 104.88, 44.7], ["M5", 110.28, 44.7], ["M5", 115.68, 44.7], ["M5", 121.08, 44.7], ["M5", 126.48, 44.7], ["M5", 131.88, 44.7], ["M5", 137.28, 44.7], ["M5", 142.68, 44.7], ["M5", 148.08, 44.7],
  ["M5", 2.28, 50.1], ["M5", 7.68, 50.1], ["M5", 13.08, 50.1], ["M5", 18.48, 50.1], ["M5", 23.88, 50.1], ["M5", 29.28, 50.1], ["M5", 34.68, 50.1], ["M5", 40.08, 50.1], ["M5", 45.48, 50.1], ["M5", 50.88, 50.1], ["M5", 56.28, 50.1], ["M5", 61.68, 50.1], ["M5", 67.08, 50.1], ["M5", 72.48, 50.1], ["M5", 77.88, 50.1], ["M5", 83.28, 50.1], ["M5", 88.68, 50.1], ["M5", 94.08, 50.1], ["M5", 99.48, 50.1], ["M5", 104.88, 50.1], ["M5", 110.28, 50.1], ["M5", 115.68, 50.1], ["M5", 121.08, 50.1], ["M5", 126.48, 50.1], ["M5", 131.88, 50.1], ["M5", 137.28, 50.1], ["M5", 142.68, 50.1], ["M5", 148.08, 50.1]
]

# Lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches hold a scan bit for half a cycle where a chain passes from one clock tree to another"
