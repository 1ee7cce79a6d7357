# Stitch TX window at one corner

# The session holds one corner, because with both the forwarded clock gets
# the fast corner's latency at the slow one. The routed database is timed
# with extracted parasitics, and the table for eco_window.tcl gets:
#   pair LEAF DELAY PIN SETUP HOLD   for each pair of cells of the
#                                    forwarded-clock branch and each of the
#                                    136 stitch TX data pins
#   vt R.B PIN DSETUP DHOLD          the change of each pin's slack when its
#                                    launch register takes flavour R and its
#                                    port buffer flavour B, each a slower
#                                    threshold flavour or "-" as built (same
#                                    footprint, no new wire)
#   leaf F LEAF PIN DSETUP DHOLD     the change of each pin's slack when its
#                                    spine leaf LEAF takes the slower flavour F
# Slacks are in ps. The two cells are on their pin's data path only, so one
# timing with every pin's cells in the same flavours gives each pin's change.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_ECO_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(RTM_ROOT)/sdc/rtm_channel/func.sdc
source $::env(LAYER_PARASITICS_FILE)
# The timer uses extracted parasitics only once they are written out and
# read back. Without that, run p2's scan timed every wire as ideal and read
# the chosen pair 14 ps more favourably than sign-off; with the SPEF read
# back, the same path reads what sign-off reads.
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/window_$corner.spef
read_spef $::env(RESULTS_DIR)/window_$corner.spef
set_propagated_clock [all_clocks]
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  utl::error FLW 9406 "window scan: the time unit is not ps"
}

set block [ord::get_db_block]
set ports [get_ports {stitch_tx_data[*]}]
if { [llength $ports] != 136 } {
  utl::error FLW 9407 "window scan: [llength $ports] stitch TX data pins, expected 136"
}

proc pin_slack { port delay } {
  set path [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
  if { $path == "" } {
    utl::error FLW 9401 "window scan: no $delay path to [get_full_name $port]"
  }
  return [get_property $path slack]
}

# every pin's setup and hold slack, as a dict of pin to a pair
proc pin_slacks { ports } {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [pin_slack $port max] [pin_slack $port min]]
  }
  return $slacks
}

proc rtm_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_driver { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 9408 "window scan: port $name not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 9409 "window scan: port $name has no driving cell"
}

# try each pair of branch cells
set table [open $::env(RESULTS_DIR)/window_$corner.txt w]
foreach name {tx_fwd_delay_0 tx_fwd_delay_1} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9402 "window scan: $name not found"
  }
  $inst setDoNotTouch 0
}
foreach leaf_copy $::env(RTM_ECO_LEAF_CELLS) {
  foreach delay $::env(RTM_ECO_DELAY_CELLS) {
    replace_cell [get_cells tx_fwd_delay_0] $leaf_copy
    replace_cell [get_cells tx_fwd_delay_1] $delay

    # The forwarded clock's latency is cached with the generated clock, so
    # every delay is computed again.
    sta::delays_invalid
    set worst_setup 1e9
    set worst_hold 1e9
    dict for {pin pair} [pin_slacks $ports] {
      lassign $pair setup hold
      puts $table [format "pair %s %s %s %.2f %.2f" $leaf_copy $delay $pin $setup $hold]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
    puts [format "window %s %s %s setup %.1f hold %.1f" $corner $leaf_copy $delay $worst_setup $worst_hold]
  }
}

# each pin's slower flavours, timed with the last pair: its launch
# register and its port buffer each as built (SLVT) or in a flavour of
# RTM_ECO_PORT_VTS, written as REGISTER.BUFFER with "-" for as built
set base [pin_slacks $ports]
set drivers {}
foreach port $ports {
  set pin [get_full_name $port]
  set buffer [port_driver $block $pin]
  set register ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set register [$iterm getInst]
    }
  }
  if { $register == "" || ![[$register getMaster] isSequential] } {
    utl::error FLW 9409 "window scan: the port buffer of $pin is not driven by a register"
  }
  foreach inst [list $register $buffer] {
    $inst setDoNotTouch 0
  }
  dict set drivers $pin [list $register [[$register getMaster] getName] $buffer [[$buffer getMaster] getName]]
}
proc flavour_of { master flavour } {
  if { $flavour == "-" } {
    return $master
  }
  regsub {_75t_[A-Z]+$} $master "_75t_$flavour" other
  return $other
}
foreach register_vt [concat - $::env(RTM_ECO_PORT_VTS)] {
  foreach buffer_vt [concat - $::env(RTM_ECO_PORT_VTS)] {
    if { $register_vt == "-" && $buffer_vt == "-" } {
      continue
    }
    dict for {pin entry} $drivers {
      lassign $entry register register_master buffer buffer_master
      replace_cell [get_cells [$register getName]] [flavour_of $register_master $register_vt]
      replace_cell [get_cells [$buffer getName]] [flavour_of $buffer_master $buffer_vt]
    }
    sta::delays_invalid
    dict for {pin pair} [pin_slacks $ports] {
      lassign $pair setup hold
      lassign [dict get $base $pin] setup0 hold0
      puts $table [format "vt %s.%s %s %.2f %.2f" $register_vt $buffer_vt $pin \
        [expr {$setup - $setup0}] [expr {$hold - $hold0}]]
    }
  }
}
dict for {pin entry} $drivers {
  lassign $entry register register_master buffer buffer_master
  replace_cell [get_cells [$register getName]] $register_master
  replace_cell [get_cells [$buffer getName]] $buffer_master
}

# each spine leaf's slower flavours, timed with the last pair and the pins'
# cells as built: every leaf takes the flavour at once, and each pin's
# change is its own leaf's
set leaves {}
dict for {pin entry} $drivers {
  lassign $entry register
  set leaf [rtm_driver_inst [[$register findITerm CLK] getNet]]
  if { $leaf == "NULL" || ![string match tx_spine_leaf_* [$leaf getName]] } {
    utl::error FLW 9414 "window scan: the launch register of $pin is not on a spine leaf"
  }
  dict set leaves [$leaf getName] $leaf
  dict set pin_leaf $pin [$leaf getName]
}
dict for {name leaf} $leaves {
  $leaf setDoNotTouch 0
  dict set leaf_masters $name [[$leaf getMaster] getName]
}
foreach leaf_vt $::env(RTM_ECO_PORT_VTS) {
  dict for {name leaf} $leaves {
    replace_cell [get_cells $name] [flavour_of [dict get $leaf_masters $name] $leaf_vt]
  }
  sta::delays_invalid
  dict for {pin pair} [pin_slacks $ports] {
    lassign $pair setup hold
    lassign [dict get $base $pin] setup0 hold0
    puts $table [format "leaf %s %s %s %.2f %.2f" $leaf_vt [dict get $pin_leaf $pin] $pin \
      [expr {$setup - $setup0}] [expr {$hold - $hold0}]]
  }
}
dict for {name leaf} $leaves {
  replace_cell [get_cells $name] [dict get $leaf_masters $name]
}
close $table
puts "window scan: $corner corner, [llength $::env(RTM_ECO_LEAF_CELLS)] x [llength $::env(RTM_ECO_DELAY_CELLS)] pairs and port buffer flavours $::env(RTM_ECO_PORT_VTS) timed"
