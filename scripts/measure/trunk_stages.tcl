# Trunk stage delays

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
report_tns > /dev/null

set corner [lindex $::env(CORNERS) 0]
set stages {
  u_core_root.u_mux/B1              {root mux input}
  u_core_root.u_mux/Y               {root mux}
  clk_trunk_root/Y                  {root buffer}
  clk_trunk_foot/Y                  {foot buffer}
  clk_trunk_west_leg/Y              {west leg repeater}
  clk_trunk_west/Y                  {west branch}
  g_channel[0].u_channel/core_clk   {partition 0 pin}
  g_channel[1].u_channel/core_clk   {partition 1 pin}
  clk_trunk_east_leg/Y              {east leg repeater}
  clk_trunk_east/Y                  {east branch}
  g_channel[2].u_channel/core_clk   {partition 2 pin}
  g_channel[3].u_channel/core_clk   {partition 3 pin}
  u_tx_path_gate.u_gate.u_icg/CLK   {TX flit-path gate}
  u_rx_path_gate.u_gate.u_icg/CLK   {RX flit-path gate}
  clk_ungated/A                     {ungated tap}
}

# report each stage's arrival, slew and wire from the block's port
set missing 0
puts [format "trunk stages, %s corner, ps from the core_clk port" $corner]
puts [format "%-34s %-20s %9s %9s" stage place arrival slew]
foreach {name label} $stages {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    puts "FAIL: trunk stage $name not found"
    incr missing
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if { ![string is double -strict $arrival] } {
    puts "FAIL: no arrival at $name"
    incr missing
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set place [format "%.1f, %.1f um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "%-34s %-20s %9.1f %9.1f   %s" $name $place $arrival $slew $label]
}
if { $missing > 0 } {
  utl::error FLW 9401 "trunk stages: $missing stages missing"
}
puts "trunk stages: PASS"
