# Routing ECO on the routed top

# Run twice by make eco-rtm_top. The first run starts from the routed
# database as the router left it (5_route_pre_eco.odb), so that the whole
# ECO can be run again; the last runs on the repaired database (5_route.odb)
# after the other ECO steps. RTM_ECO_ROUTE_SOURCE names the database and
# RTM_ECO_ROUTE_REPORT the router's report (in the reports folder) of the
# routing that made it.
#
# Nets with violations left by detailed routing lose their non-default rule
# and are routed again. The trunk's rule of run t3, double width on every
# layer, gave M5 shapes that are not rectangles where its wires turn at a
# via (Rect Only).
#
# The trunk's rule gives its M6 and M7 wires three times the minimum width
# (0.096 um) and twice the minimum spacing (0.064 um), but the LEF's
# spacing table asks 0.072 um beside a wire wider than 0.033 um. In run m1
# the ECO's routing put a signal wire two tracks from the east leg, 0.064
# um away: the router's own check passed it, and sign-off's checker, which
# holds such nets to the LEF's spacing, found two M6 spacing markers. The
# rule's spacing on M6 and M7 is raised to the table's here, and stored in
# the database; the signal nets whose M6 or M7 metal stands closer than
# that to a wide trunk wire are found by their shapes and routed again, and
# the trunk keeps its wires. In run e1 the raised spacing did not keep the
# router off the track two pitches from the trunk (0.064 um from its edge):
# both nets came back to it. While they are routed again, routing blockages
# lie on that track beside every wide trunk wire (trunk_clearance.tcl), and
# are taken out before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RTM_FLOW)/rtm_top/trunk_clearance.tcl
set source $::env(RTM_ECO_ROUTE_SOURCE)
load_design $source.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# collect the nets of the router's violations
set stream [open $::env(REPORTS_DIR)/$::env(RTM_ECO_ROUTE_REPORT)]
set names {}
foreach line [split [read $stream] "\n"] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    lappend names [string range $word 4 end]
  }
}
close $stream
set names [lsort -unique $names]

# the trunk's rule and nets
set ndr [$block findNonDefaultRule clock_trunk]
if { $ndr == "NULL" } {
  utl::error FLW 9502 "eco route: no clock_trunk rule in the database"
}
set wide_spacing [ord::microns_to_dbu 0.072]
foreach layer_name {M6 M7} {
  set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
  if { $rule == "NULL" } {
    utl::error FLW 9503 "eco route: the clock_trunk rule has no $layer_name entry"
  }
  $rule setSpacing $wide_spacing
}
set trunk_names {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && [[$net getNonDefaultRule] getName] == "clock_trunk" } {
    lappend trunk_names [$net getName]
  }
}
if { [llength $trunk_names] == 0 } {
  utl::error FLW 9504 "eco route: no net has the clock_trunk rule"
}
foreach name $trunk_names {
  set at [lsearch -exact $names $name]
  if { $at >= 0 } {
    utl::error FLW 9505 "eco route: the router's violations name the trunk net $name"
  }
}

# signal nets too close to the trunk's wide wires
set near [rtm_nets_near_wide $block $trunk_names $wide_spacing]
puts "eco route: [llength $names] nets in the router's violations, [dict size $near] nets within 0.072 um of the trunk's wide wires"
dict for {name place} $near {
  puts "  $name: $place"
}
if { [llength $names] == 0 && [dict size $near] == 0 } {
  puts "eco route: nothing to route again"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# free the nets and route them again
remove_fillers
global_route -start_incremental
foreach name [lsort -unique [concat $names [dict keys $near]]] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] } {
    utl::error FLW 9501 "eco route: no signal net $name"
  }
  if { $name in $names } {
    $net setNonDefaultRule NULL
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco route: [llength $names] nets routed again without their rule: $names"
puts "eco route: [dict size $near] nets routed again away from the trunk: [dict keys $near]"
set blockages [rtm_trunk_blockages $block $trunk_names]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
rtm_remove_blockages $blockages
set left [rtm_nets_near_wide $block $trunk_names $wide_spacing]
puts "eco route: after routing, [dict size $left] nets within 0.072 um of the trunk's wide wires: [dict keys $left]"
filler_placement $::env(FILL_CELLS)
source $::env(RTM_FLOW)/common/connect_supply.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
