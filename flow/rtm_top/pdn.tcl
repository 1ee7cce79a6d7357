# Block top power grid

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the top band rails and straps
# M5 straps feed the rails, M6 and M7 carry the supply along and across the
# strip, and the M7 straps are the block's supply pins. The vias between M6
# and M7 take a wider cut pitch because the default array breaks the V6
# spacing rule. The M7 straps stand 5.4 um apart: at 10.8 um the top read
# 2.01% of static drop fed over its M7 pins (run t5), against 1.5%, in the
# band between the partitions and the SRAMs, where the current runs along
# M6 to the nearest M7 strap.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# reach the partitions by M6 straps over their M5 supply pins
# The halo is zero above and below the partitions. The rows there, the
# stitch port buffers' three below and the inner edge's first above, then
# keep full M6 straps, and the core grid's M5 straps reach their rails;
# pdngen trims each M5 strap at its last via, about 0.1 um short of the
# partition's pins. With a halo of 0.5 um the M6 straps below were cut to
# 32 nm slivers and the nearest rails had no M5 via, so those rows were fed
# from the channels alone: 8.9% of drop at a stitch port buffer with the
# top fed over its M7 pins (run t3), and 1.37% with this halo on the same
# database.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rtm_channel \
  -halo {0.5 0.0 0.5 0.0}
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# reach the SRAMs by M5 straps across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
