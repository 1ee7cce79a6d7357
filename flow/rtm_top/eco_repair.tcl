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
#
# Clock leaves that run over more than RTM_CLOCK_SPLIT_UM are first cut
# into runs, each behind a copy of the leaf's buffer, the repair buffers of
# long clock wires are spaced evenly, the clock subtrees that end after
# RTM_CLOCK_LATEST_PS are fed one level higher (all in clock_split.tcl), and
# large clock buffers that share a supply rail are moved onto the M5 VSS
# straps (clock_supply.tcl).
#
# The cells of the shift-mode hold ECO (eco_shift_hold.tcl, listed in
# eco_shift_hold_cells.txt) are kept as they are here and routed with this
# step's. Routing: the nets of every cell that abuts a changed cell are
# routed again too, since a new neighbour can take a pin's access point
# (DRT-1231 on the release run). If detailed routing still stops on a pin
# without access (DRT-1231) or a broken net (DRT-0206), the cell or net is
# added to eco_repair_blocked.txt, the step stops without writing, and the
# make target runs it again from the same database: on the release run, a
# second detailed_route in the same session went from 109 to 13,796
# violations.
source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read before the tree counts (the ports' budgets then
# count from the clock edge) and again once the extracted parasitics are
# loaded, with the tree built, so that the budgets count from the mean
# register arrival of this database, as sign-off's do. 5_route.sdc holds
# the reference registers that the clock step chose on estimated wires:
# on run m6's final database, the ECO's session read flit_out_credit into
# u_clock_ctrl.u_credits at -5.4 ps through them and sign-off at -25.3 ps;
# with the budgets measured again, the session read -25.9 ps. An input
# delay with a reference register can't be replaced (see the sign-off
# command's sdc.tcl), so the first read takes the flow's own constraints.
file copy -force $::env(RTM_SDC_FILE) $::env(RESULTS_DIR)/eco_repair.sdc
load_design 5_route.odb eco_repair.sdc
set block [ord::get_db_block]
# the flow's dont-use list, as the flow's repair steps have it
set_dont_use $::env(DONT_USE_CELLS)

# cells of the shift-mode hold ECO, and cells and nets that an earlier try
# of this step found blocked in detailed routing
proc rtm_read_list { path } {
  set names {}
  if { [file exists $path] } {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if { [string trim $line] != "" && ![string match "#*" $line] } {
        lappend names {*}$line
      }
    }
    close $stream
  }
  return $names
}
set shift_cells {}
if { $::env(RTM_ECO_SHIFT_CELLS) != "" } {
  if { ![file exists $::env(RTM_ECO_SHIFT_CELLS)] } {
    utl::error FLW 9511 "eco repair: no list of the shift-mode ECO's cells at $::env(RTM_ECO_SHIFT_CELLS)"
  }
  foreach name [rtm_read_list $::env(RTM_ECO_SHIFT_CELLS)] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 9512 "eco repair: no cell $name of the shift-mode ECO"
    }
    lappend shift_cells $inst
  }
}
set blocked_file $::env(RESULTS_DIR)/eco_repair_blocked.txt
set blocked [rtm_read_list $blocked_file]
puts "eco repair: [llength $shift_cells] cells of the shift-mode ECO, [expr {[llength $blocked] / 2}] blocked cells or nets from earlier tries"

proc rtm_slacks { } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}

# the parasitics that flow/common/extract.tcl wrote for this database, for
# each corner (extracting here would drop the wires' patches from the
# database that this step writes)
proc rtm_read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
  set_propagated_clock [all_clocks]
}
rtm_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/eco_repair.sdc
# the constraints set port loads, which count only once the parasitics are
# read again
rtm_read_parasitics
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

# the shift-mode ECO's cells are held through the slew and setup repair,
# which could otherwise take them out as buffers on a setup path, and freed
# for hold repair, which fails on a driver whose loads are all held (RSZ-3009)
set shift_held {}
foreach inst $shift_cells {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend shift_held $inst
  }
}

# Pins still over the slew limit after repair_design, with the extracted
# wires: the driver of each, if a buffer or inverter, is made two sizes
# larger. repair_design plans its buffering on estimated wires, which this
# routed database does not have; in run e1 it found one pin over the limit
# after both rounds, scan_in_8_port_buffer11099/Y, and left it (326.4 ps at
# SS in sign-off, against 320 ps).
proc rtm_upsize_slew_drivers { } {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set inverters {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if { $net == "" } {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { ![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size kind suffix] } {
      puts "eco repair: slew driver $name ($master) is not a buffer or inverter, left"
      continue
    }
    set family [expr {$kind == "BUF" ? $sizes : $inverters}]
    set at [lsearch -exact $family $size]
    set next [lindex $family [expr {min($at + 2, [llength $family] - 1)}]]
    if { $at < 0 || $next == $size } {
      puts "eco repair: slew driver $name ($master) has no larger size, left"
      continue
    }
    replace_cell $cell ${next}$suffix
    puts "eco repair: slew driver $name $master -> ${next}$suffix"
  }
  puts "eco repair: [dict size $drivers] drivers of pins over the slew limit"
}

set origins {}
set masters {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
source $::env(RTM_FLOW)/common/clock_split.tcl
set split_nets [rtm_split_clock_leaves $::env(RTM_CLOCK_SPLIT_UM)]
lappend split_nets {*}[rtm_space_clock_repeaters $::env(RTM_CLOCK_SPLIT_UM)]
# the first round only: the lifted nets have no parasitics in this session,
# so a later round extracts them and repairs what they do
if { $::env(RTM_ECO_ROUND) == 1 } {
  lappend split_nets {*}[rtm_split_upper_clock_nets $::env(RTM_CLOCK_UPPER_PS) $::env(RTM_CLOCK_SPLIT_UM)]
  lappend split_nets {*}[rtm_lift_late_subtrees $::env(RTM_CLOCK_LATEST_PS) $::env(RTM_CLOCK_EARLIEST_PS)]
} else {
  puts "clock lift: round $::env(RTM_ECO_ROUND), left to the first round"
}
# Standard cells placed FIRM (the port buffers beside their pins) may be
# resized by the slew and setup repair, and each one resized is freed for
# the legalizer and placed FIRM again after it. The legalizer moves no FIRM
# cell: in run t12 the setup repair sized stitch RX input buffers up in
# place, and sign-off found 125 overlaps. They are not made dont_touch
# either, since repair_design stops (RSZ-3006) on a net with a dont_touch
# load, and in run t14 giving them their size back left the stitch RX
# inputs 11 ps short of setup.
set firm_masters {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    dict set firm_masters [$inst getName] [[$inst getMaster] getName]
  }
}

source $::env(RTM_FLOW)/rtm_top/clock_supply.tcl
rtm_clock_buffers_to_straps
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports {scan_in[*]}]
repair_design -verbose
rtm_upsize_slew_drivers
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]
repair_timing -setup -setup_margin $::env(RTM_ECO_SETUP_MARGIN) -verbose
foreach inst $shift_held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(RTM_ECO_HOLD_MARGIN) -verbose
# Only new, resized and moved cells move: every other placed cell is locked
# while the legalizer runs. With all cells free, legalizing the release run's 402
# hold buffers moved 1,374 cells, whose 2,076 nets were then routed again;
# with them locked, 446 cells and 905 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name] \
    && [dict get $masters $name] == [[$inst getMaster] getName] \
    && [dict get $origins $name] == [$inst getOrigin] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set firm_freed {}
dict for {name master} $firm_masters {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [[$inst getMaster] getName] != $master } {
    $inst setPlacementStatus PLACED
    lappend firm_freed $inst
  }
}
puts "eco repair: [llength $firm_freed] resized FIRM port cells free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm_freed {
  $inst setPlacementStatus FIRM
}
puts "eco repair: after repair (placed), [rtm_slacks]"
foreach inst $held {
  $inst setDoNotTouch 0
}

# new, changed and moved cells, the shift-mode ECO's cells, and the
# blocked cells of earlier tries
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $origins $name] && [dict get $origins $name] == [$inst getOrigin] \
    && [dict get $masters $name] == [[$inst getMaster] getName] } {
    continue
  }
  dict set changed $name $inst
}
set own [dict size $changed]
foreach inst $shift_cells {
  dict set changed [$inst getName] $inst
}
set blocked_nets {}
foreach {kind name} $blocked {
  if { $kind == "cell" } {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      dict set changed $name $inst
    }
  } else {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      lappend blocked_nets $net
    }
  }
}

# cells that abut a changed cell in its row, within RTM_ECO_NEIGHBOUR_UM
set gap [expr {round($::env(RTM_ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours {}
dict for {name inst} $changed {
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    continue
  }
  set low [expr {[$box xMin] - $gap}]
  set high [expr {[$box xMax] + $gap}]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry xmin xmax other
    if { $xmax >= $low && $xmin <= $high && ![dict exists $changed [$other getName]] } {
      dict set neighbours [$other getName] $other
    }
  }
}

# their signal nets; a clock net is routed again only where a changed cell
# is on it, not for a neighbour
set nets {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [concat $blocked_nets $split_nets] {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# the shift-mode ECO's cells were placed in another session: connect
# their pins again, so that incremental global routing sees their nets
foreach inst $shift_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_route -end_incremental
# A net without guides would be left open by detailed routing: global
# routing of the whole block then gives every net guides, and detailed
# routing keeps the complete wires (the partition's window ECO does the same).
set unguided 0
dict for {name net} $nets {
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  puts "eco repair: $unguided nets without guides, global routing again"
  global_route
}
puts "eco repair: $own cells new, moved or resized here, [llength $shift_cells] by the shift-mode ECO, [dict size $neighbours] neighbours, [dict size $nets] nets routed again"

# route; on a pin without access point (DRT-1231) or a broken net
# (DRT-0206), list it and stop, so that the make target tries again from a
# new session
set route_log $::env(REPORTS_DIR)/eco_repair_route.log
utl::teeFileBegin $route_log
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1 } message]
utl::teeFileEnd
if { $failed } {
  set stream [open $route_log]
  set messages [read $stream]
  close $stream
  set found {}
  foreach {-> name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $messages] {
    lappend found cell $name
  }
  foreach {-> name} [regexp -all -inline {checkConnectivity break, net (\S+)} $messages] {
    lappend found net $name
  }
  if { [llength $found] == 0 } {
    error $message
  }
  set stream [open $blocked_file a]
  foreach {kind name} $found {
    puts $stream [list $kind $name]
  }
  close $stream
  set stream [open $::env(RESULTS_DIR)/eco_repair_retry w]
  close $stream
  utl::error FLW 9513 "eco repair: detailed routing blocked at $found; listed for the next try"
}
filler_placement $::env(FILL_CELLS)
source $::env(RTM_FLOW)/common/connect_supply.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
