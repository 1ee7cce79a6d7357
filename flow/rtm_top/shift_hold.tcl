# Shift-mode hold repair

# The flow's constraints time functional mode only, where scan_en is held,
# so the paths from scan_en to the scan enables and the capture paths
# between the fabric tree and the core trees in shift mode get no hold
# repair (-156.9 ps and -43.1 ps at sign-off of run t5). This step repairs
# hold once with the shift constraints loaded. It runs in three sessions,
# one mode each: functional figures before, the repair, and functional
# figures after, which must not be worse.
source $::env(SCRIPTS_DIR)/load.tcl

set source $::env(RTM_SHIFT_SOURCE)
set step $::env(RTM_SHIFT_STEP)
set ::clock_tree_built 1
set figures_file $::env(RESULTS_DIR)/shift_hold_functional.txt

proc rtm_worst { min_max } {
  set value [worst_slack -$min_max]
  if { ![string is double -strict $value] } {
    utl::error FLW 9331 "shift hold: no worst $min_max slack"
  }
  return $value
}

if { $step == "measure" } {
  load_design $source.odb $source.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set setup [rtm_worst max]
  set hold [rtm_worst min]
  puts [format "shift hold: functional worst setup %.1f ps, hold %.1f ps (%s)" $setup $hold $source]
  if { $::env(RTM_SHIFT_COMPARE) == "0" } {
    set stream [open $figures_file w]
    puts $stream "$setup $hold"
    close $stream
  } else {
    set stream [open $figures_file]
    lassign [read $stream] setup_before hold_before
    close $stream
    # Repair moves cells, so a few tenths of a picosecond are noise.
    set tolerance 1.0
    if { $setup < min(0.0, $setup_before) - $tolerance } {
      utl::error FLW 9332 [format "shift hold: functional setup fell from %.1f to %.1f ps" $setup_before $setup]
    }
    if { $hold < min(0.0, $hold_before) - $tolerance } {
      utl::error FLW 9333 [format "shift hold: functional hold fell from %.1f to %.1f ps" $hold_before $hold]
    }
    puts "shift hold: functional mode no worse"
  }
} elseif { $step == "repair" } {
  load_design $source.odb shift.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts [format "shift hold: shift-mode worst hold %.1f ps before repair" [rtm_worst min]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  source $::env(RTM_FLOW)/common/connect_supply.tcl
  estimate_parasitics -placement
  puts [format "shift hold: shift-mode worst hold %.1f ps after repair" [rtm_worst min]]
  write_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  utl::error FLW 9334 "shift hold: RTM_SHIFT_STEP must be measure or repair, not $step"
}
