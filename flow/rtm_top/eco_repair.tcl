# Timing and slew repair on the routed top

# The flow repairs timing at global routing with estimated wires. The
# release run's routed top then read, with extracted wires at sign-off,
# functional setup -37.3 ps at SS, hold -25.1 ps at FF and 9 pins over the
# slew limit, none of which the flow's own estimate showed. This step
# repairs the routed database with its extracted parasitics, one SPEF for
# each corner, under the flow's constraints (the functional ones with the
# scan enable free and the stitch TX pins left out): slew and capacitance first
# (with the test inputs' case analysis lifted, since repair skips constant
# nets), then setup, then hold without losing setup. New and moved cells are
# legalized, the wires of their nets are routed again, and the database is
# filled and written back. The stitch TX port buffers and the forwarded
# clocks are left to the window ECO that follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

proc rtm_slacks { } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}

# the parasitics that flow/common/extract.tcl wrote for this database, for
# each corner (extracting here would drop the wires' patches from the
# database that this step writes)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set_propagated_clock [all_clocks]
puts "eco repair: before, [rtm_slacks]"

# keep the window ECO's cells as they are
set held {}
foreach bterm [$block getBTerms] {
  if { ![string match stitch_tx* [$bterm getName]] && ![string match tx_fwd_clk* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

set origins {}
set masters {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports {scan_in[*]}]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]
repair_timing -setup -setup_margin $::env(RTM_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(RTM_ECO_HOLD_MARGIN) -verbose
# Only new and resized cells move: every other placed cell is locked while
# the legalizer runs. With all cells free, legalizing the release run's 402
# hold buffers moved 1,374 cells, whose 2,076 nets were then routed again;
# with them locked, 446 cells and 905 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name] \
    && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco repair: after repair (placed), [rtm_slacks]"
foreach inst $held {
  $inst setDoNotTouch 0
}

# nets of new, changed and moved cells
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $origins $name] && [dict get $origins $name] == [$inst getOrigin] \
    && [dict get $masters $name] == [[$inst getMaster] getName] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco repair: $changed cells new, moved or resized, [dict size $nets] nets routed again"

# route, and retry around pins that lose their access points (DRT-1231) or
# nets whose connectivity breaks (DRT-0206), as the partition's ECO does
set route_log $::env(REPORTS_DIR)/eco_repair_route.log
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeFileBegin $route_log
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1 } message]
  utl::teeFileEnd
  if { !$failed } {
    break
  }
  set stream [open $route_log]
  set messages [read $stream]
  close $stream
  set broken {}
  if { $attempt < 4 && [regexp {Pin (\S+)/\S+ does not have access point} $messages -> blocked] } {
    set inst [$block findInst $blocked]
    if { $inst == "NULL" } {
      error "eco repair: no cell $blocked after DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      lappend broken [$iterm getNet]
    }
  } elseif { $attempt < 4 && [regexp {checkConnectivity break, net (\S+)} $messages -> blocked] } {
    lappend broken [$block findNet $blocked]
  } else {
    error $message
  }
  global_route -start_incremental
  foreach net $broken {
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco repair: routing again around $blocked (attempt [expr {$attempt + 1}])"
}
filler_placement $::env(FILL_CELLS)
source $::env(RTM_FLOW)/common/connect_supply.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
