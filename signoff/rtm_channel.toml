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

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The SRAMs sit in the top, which the bench simulates around the partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
