# rtm_top sign-off configuration
include = "signoff/rtm_top.limits.toml"
design = "design.json"

[vars]
run = "main"
channel_run = "main"

[files]
synth = "build/rtm_top/$run/results/asap7/rtm_top/base/1_2_yosys.v"
odb = "build/rtm_top/$run/results/asap7/rtm_top/base/6_final.odb"
gds = "build/rtm_top/$run/results/asap7/rtm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rtm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtm_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "rtm_channel"
lef = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel.lef"
gds = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/6_final.gds"
lib = { slow = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_slow.lib", typical = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_typical.lib", fast = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no functional data; half a period keeps them timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4706]
output_ns = [0.0, 0.4706]

# Core reset, with the router ports' budget
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.425]
