# Detailed routing of the partition's ECO, and its retry in a new session
#
# The window ECO (eco_window.tcl) sources this script after its global
# routing; make eco-rtm_channel runs it on its own for each retry, from
# 5_route_retry.odb.
#
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, next to a moved cell, or with DRT-0206 on a net whose connectivity
# it broke. The wires of every net on that cell, or of that net, are then
# destroyed, the database is written as 5_route_retry.odb with the marker
# eco_route_retry, and routing starts again in a new session. In runs m11
# and p12 a retry in the same session carried the violations of the
# stopped attempt (492 and 358) through every later iteration unchanged,
# while sign-off's own routing check of m11's database passed.
if { ![info exists ::rtm_eco_route_inline] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_route_retry.odb 5_route.sdc
}
set block [ord::get_db_block]
set marker $::env(RESULTS_DIR)/eco_route_retry
file delete $marker
set route_log $::env(REPORTS_DIR)/eco_route_messages.log
utl::teeFileBegin $route_log
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 } message]
utl::teeFileEnd
if { $failed } {
  set stream [open $route_log]
  set messages [read $stream]
  close $stream
  set broken {}
  if { [regexp {Pin (\S+)/\S+ does not have access point} $messages -> blocked] } {
    set inst [$block findInst $blocked]
    if { $inst == "NULL" } {
      utl::error FLW 9419 "eco route: no cell $blocked after DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      lappend broken [$iterm getNet]
    }
  } elseif { [regexp {checkConnectivity break, net (\S+)} $messages -> blocked] } {
    lappend broken [$block findNet $blocked]
  } else {
    utl::error FLW 9419 "eco route: detailed routing stopped: $message"
  }
  foreach net $broken {
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route_retry.odb
  set stream [open $marker w]
  puts $stream $blocked
  close $stream
  puts "eco route: routing stopped at $blocked, whose nets' wires are destroyed; a new session routes again"
  exit 0
}
filler_placement $::env(FILL_CELLS)
source $::env(RTM_FLOW)/common/connect_supply.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
