# Drive ECO on the routed partition, at the slow corner, before the window
# ECO's routing
#
# The slew ECO after routing (eco_slew.tcl) can only give a driver a faster
# flavour of its footprint. In run pz, with the RX delay line on, the scan
# enable buffer of 14 stitch TX launch registers (place2920, already SLVT)
# left 3 of its pins at 320.6 ps of slew at SS in sign-off, against 320.
# Here each buffer that drives a pin over RTM_SLEW_TARGET ps at SS, timed
# with the extraction of the window scan (the routed database before the
# ECO), takes the next larger size of its flavour until its pins are under
# the target. Every other placed cell is locked while the legalizer makes
# room, and the resized and moved cells are added to the list whose nets
# the window ECO routes again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_hold.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RTM_ROOT)/sdc/rtm_channel/func.sdc
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/window_slow.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(RTM_LEVEL_DIR)/slew_pins.tcl
rtm_slew_pins_init
proc worst_load_slew { cell } {
  set worst 0.0
  foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $slew != "" } {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# buffer sizes in order of drive
set sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set target $::env(RTM_SLEW_TARGET)
set pins [rtm_slew_violators $target]
puts "eco drive: [llength $pins] pins over $target ps at SS (extraction before the ECO)"
set drivers {}
foreach pin $pins {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
set origins {}
set masters {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set resized 0
dict for {name cell} $drivers {
  set master [get_property $cell ref_name]
  if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size flavour] \
    || [lsearch $sizes $size] < 0 } {
    puts "eco drive: $name ($master) is not a buffer of the size list, left as it is"
    continue
  }
  set inst [$block findInst $name]
  if { [$inst isDoNotTouch] } {
    puts "eco drive: $name ($master) is held, left as it is"
    continue
  }
  foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    set other ${larger}_ASAP7_75t_$flavour
    if { [[ord::get_db] findMaster $other] == "NULL" } {
      continue
    }
    replace_cell $cell $other
    sta::delays_invalid
    set worst [worst_load_slew $cell]
    puts [format "eco drive: %s %s to %s, worst load slew %.1f ps" $name $master $other $worst]
    if { $worst <= $target } {
      break
    }
  }
  incr resized
}

# Long clock leaves
# The tree builder clusters registers by number, and in run m11 leaf 20 of
# the gated tree clocked 40 FIFO read registers over 74.7 um along the inner
# edge, whose far pins read 65.4 ps of clock slew at TT in sign-off against
# 60. Each leaf whose registers spread over more than RTM_CLOCK_SPLIT_UM
# is cut into runs, each behind a copy of its buffer fed from the same
# parent (clock_split.tcl, shared with the top's ECO).
source $::env(RTM_FLOW)/common/clock_split.tcl
set split_nets [rtm_split_clock_leaves $::env(RTM_CLOCK_SPLIT_UM)]

source $::env(RTM_FLOW)/common/eco_place.tcl
remove_fillers
rtm_legalize_changed $masters
set changed [rtm_changed_cells $origins $masters]
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt a]
foreach name $changed {
  puts $stream $name
}
foreach net $split_nets {
  puts $stream "net:[$net getName]"
}
close $stream
sta::delays_invalid
set left [rtm_slew_violators $target]
puts "eco drive: $resized buffers resized, [llength $changed] cells resized or moved, [llength $left] pins over $target ps at SS (wires as before the ECO)"
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
