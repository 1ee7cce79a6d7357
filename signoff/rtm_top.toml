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

# Corners
# The shift mode has corners of its own (WC, TC and BC, the kit's names for
# the same libraries as SS, TT and FF), so that the partition's [[macro]]
# gives its shift-mode views there. In shift mode the partition's
# rx_fwd_clk mux passes core_clk, and only those views time the receive
# side's registers and the scan_in pins of its chains against it.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

[[mode]]
name = "func"
sdc = ["sdc/rtm_top/func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["sdc/rtm_top/shift.sdc"]
corners = ["WC", "TC", "BC"]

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
lib = { SS = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_slow.lib", TT = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_typical.lib", FF = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_fast.lib", WC = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_shift_slow.lib", TC = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_shift_typical.lib", BC = "build/rtm_channel/$channel_run/results/asap7/rtm_channel/base/rtm_channel_shift_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no functional data. A short outside budget keeps them
# timed and leaves the wires to the far partitions' scan pins their time;
# nothing reads scan_out in functional mode, so it has only 20 ps outside
# there, for the chip's wire to its scan pads.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.02]

# Core reset, with the router ports' budget
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.425]

# Netlist findings
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the AHB-Lite slave always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]"]
reason = "transfers are 32 bits, so the slave decodes only ahb_haddr[11:2] and ahb_htrans[1]"

# Scan
# Every flop becomes its scan twin after synthesis, with SE on scan_en, so the
# netlists are compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis"

# Crossings between fabric_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_settings.request", "u_ahb_regs.u_settings.ack", "u_ahb_regs.u_status.request", "u_ahb_regs.u_status.ack"]
reason = "request and acknowledge toggles of the settings and status handshakes, each through rtm_sync"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.ahb_reset_fabric"]
to = ["u_ahb_regs.u_ahb_reset_sync.stage"]
modes = ["func"]
reason = "the core sides of the settings and status handshakes follow the AHB reset through rtm_sync on core_clk, to pair the toggles again while both resets are held"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_settings.message_id", "u_ahb_regs.u_settings.message_index", "u_ahb_regs.u_settings.message_data"]
reason = "settings message, held until the core side takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status.request_map_index", "u_ahb_regs.u_status.request_count_channel", "u_ahb_regs.u_status.request_count_wire"]
reason = "status request fields, held until the core side captures on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status.snapshot_*"]
reason = "status snapshot, held until the fabric side loads its shadows on the synchronized acknowledge"

# Crossings into and out of the partitions
# Each of these partition pins enters rx_fwd_clk through rtm_sync inside the
# partition, which its own run verifies. The top drives fifo_run from one
# register. core_rst_n reaches only core_clk registers inside the partition
# since its receive side takes the reset from a core_clk register.
[[crossing]]
scheme = "other"
from = ["channel_fifo_run", "u_clock_ctrl.sleep_armed"]
to = ["g_channel[*].u_channel.fifo_run", "g_channel[*].u_channel.fifo_stop_arm"]
reason = "write-side levels, synchronized inside each partition"

[[crossing]]
scheme = "static"
from = ["u_ahb_regs.u_settings.force_mask", "u_ahb_regs.u_status.cfg_count_index"]
reason = "quasi-static training controls, written only while the receive side does not use them, bounded by two periods"

[[crossing]]
scheme = "static"
from = ["g_channel[*].u_channel.sts_bad_mask", "g_channel[*].u_channel.sts_bad_count", "g_channel[*].u_channel.sts_error_count"]
reason = "training results, stable while sts_train_done is high, read after it by training and the status snapshot"

# A partition's chains end on receive-tree registers, so in functional mode
# its scan_out pins take rx_fwd_clk, and in shift mode every tree runs on
# scan_clk.
[[crossing]]
scheme = "other"
from = ["g_channel[*].u_channel.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out shows the last register of a receive chain, read only in shift mode, where every tree runs on scan_clk"

# In functional mode the constraints hold scan_in by case analysis, so no
# path leaves the scan_in ports there and they need no entry. One of the
# top's own chains ends on a fabric-tree register, whose scan_out port is
# budgeted against core_clk.
[[crossing]]
scheme = "other"
from = ["u_ahb_regs.access_word"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out shows the last register of a top chain on the fabric tree, read only in shift mode, where every tree runs on scan_clk"

# Power
# Power is taken over the steady traffic window of the workload run. The top
# is fed over its M7 supply pins, as the plan's power grid states: the
# chip's grid above M7 lands on them, and its own drop belongs to chip
# integration. Fed instead at 21 single points standing for bumps 50 um
# apart, one on an M7 strap each, run t3 read 17.2% (runs/top-power.rst).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches hold a scan bit for half a cycle where a chain passes from one clock tree to another"

# Faults
# Each patch undoes one mend of the RTL, and the bench step written for that
# fault must catch it. Fault 7's folded steps sit behind sleep_wake's older
# look-alike step, which catches it first with the same check.
[[fault]]
patch = "tb/faults/receive_reset_clock_stopped.patch"
fails = "bench:run/test=fifo_range"

[[fault]]
patch = "tb/faults/partner_restart_in_prbs.patch"
fails = "bench:run/test=partner_reset"

[[fault]]
patch = "tb/faults/handshakes_across_resets.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tb/faults/wake_order.patch"
fails = "bench:run/test=sleep_wake"

[[fault]]
patch = "tb/faults/wake_aligned_flag.patch"
fails = "bench:run/test=sleep_wake"

[[fault]]
patch = "tb/faults/sleep_done_look_alike.patch"
fails = "bench:run/test=sleep_wake"

[[fault]]
patch = "tb/faults/unfinished_engine.patch"
fails = "bench:run/test=stuck_after_training"

[[fault]]
patch = "tb/faults/reset_wires.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tb/faults/fifo_read_reset.patch"
fails = "bench:run/test=wander"

[[fault]]
patch = "tb/faults/sleep_collision_arm.patch"
fails = "bench:run/test=sleep_wake"

[[fault]]
patch = "tb/faults/rounds_unseen.patch"
fails = "bench:run/test=stuck_after_training"

[[fault]]
patch = "tb/faults/rounds_any_rise.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "train_done_compare"
patch = "tb/faults/train_done_compare.patch"
command = "make check-sync-sources"
says = "SYNC SOURCES FAIL"
