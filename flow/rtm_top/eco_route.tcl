# Routing ECO on the routed top

# Nets with violations left by detailed routing lose their non-default rule
# and are routed again. The trunk's rule of run t3, double width on every
# layer, gave M5 shapes that are not rectangles where its wires turn at a
# via (Rect Only). The step starts from the routed database as the router
# left it (5_route_pre_eco.odb), so that the whole ECO can be run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]

# collect the nets of the router's violations
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set names {}
foreach line [split [read $stream] "\n"] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    lappend names [string range $word 4 end]
  }
}
close $stream
set names [lsort -unique $names]
if { [llength $names] == 0 } {
  puts "eco route: no violations to mend"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# free the nets and route them again
remove_fillers
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] } {
    utl::error FLW 9501 "eco route: no signal net $name"
  }
  $net setNonDefaultRule NULL
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco route: [llength $names] nets routed again without their rule: $names"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
source $::env(RTM_FLOW)/common/connect_supply.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
