# Channel power grid

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build rails and M5 straps
# The M5 straps become the partition's supply pins, which the top reaches
# from M6 through a macro grid.
define_pdn_grid -name channel -voltage_domains CORE -pins M5
add_pdn_stripe -grid channel -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid channel -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid channel -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid channel -layers {M1 M2}
add_pdn_connect -grid channel -layers {M2 M5}
