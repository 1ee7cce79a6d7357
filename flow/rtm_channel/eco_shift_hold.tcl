# Shift-mode hold ECO
#
# In shift mode one scan clock runs the core tree and, through the
# partition's rx_fwd_clk mux, the receive tree. Capture paths between the two
# trees are then paths of one clock, and the receive tree's later insertion
# breaks their hold. The flow repairs hold with the functional constraints
# only, where those paths are crossings without a hold check, so they are
# repaired here on the routed database with the shift constraints, in two
# parts: repair_timing for the endpoints without a functional setup check
# (scan enable and scan inputs), then a delay cell in front of each other
# register pin or output port that misses, within the functional setup
# slack that the functional setup step (eco_setup.tcl) wrote for it. The
# new cells are legalized and listed; the window ECO that follows routes
# their nets together with its own.
#
# The step runs after the scan leg (eco_scan_leg.tcl) and the functional
# setup step when they are named in RTM_SHIFT_HOLD_ECO: it then starts from
# their database and adds its cells to their list. The constraints are read as sign-off reads them,
# with the tree built, so that the port budgets count from the scan clock's
# mean register arrival or from the pin, as each port's budget says.
source $::env(SCRIPTS_DIR)/load.tcl
# the registers behind the clock gate keep their clock with the gate held
# open by scan_mode, as sign-off times them (open_gate_libs.tcl)
source $::env(RTM_FLOW)/common/open_gate_libs.tcl
rtm_open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RTM_ECO_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst_hold { } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# cells that an earlier shift-mode step listed
set listed {}
if { $::env(RTM_ECO_SOURCE) == "5_route_hold" } {
  set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt]
  foreach name [split [string trim [read $stream]] "\n"] {
    if { $name != "" } {
      lappend listed $name
    }
  }
  close $stream
}

# Wires: the extraction of the window scans (the routed database before the
# ECO) at the slow and fast corners, over the placement estimate, which
# then serves only the scan leg's new net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/window_$corner.spef
}
set before [worst_hold]
set origins {}
set masters {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# keep the stitch TX wires and the forwarded clock for the window ECO
source $::env(RTM_FLOW)/common/eco_place.tcl
set held [rtm_hold_port_cells {stitch_tx* tx_fwd_clk}]

# The functional setup slack of each endpoint at SS, from the functional
# setup ECO (eco_setup.tcl): the delay that may go in front of it. An
# endpoint that the file does not name has no functional setup check (a
# scan input, or a pin that functional mode holds constant).
set functional {}
set stream [open $::env(RESULTS_DIR)/eco_setup_slack.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
    utl::error FLW 9415 "eco shift hold: unreadable line '$line' in eco_setup_slack.txt"
  }
  dict set functional [lindex $line 0] [lindex $line 1]
}
close $stream
if { [dict size $functional] == 0 } {
  utl::error FLW 9415 "eco shift hold: eco_setup_slack.txt names no endpoint"
}
set setup_keep $::env(RTM_SHIFT_SETUP_KEEP)
set margin $::env(RTM_SHIFT_HOLD_MARGIN)

# The platform's delay cells (HB*xp67, barred by its dont-use list) take
# a hold miss with one cell where buffers take several.
set delay_cells [get_lib_cells $::env(RTM_ECO_HOLD_CELLS)]
if { [llength $delay_cells] == 0 } {
  utl::error FLW 9412 "eco shift hold: no cells match $::env(RTM_ECO_HOLD_CELLS)"
}
set delay_names [lsort -unique [lmap cell $delay_cells {get_name $cell}]]
unset_dont_use $delay_cells
remove_fillers

# Endpoints: register data pins and output ports, without the stitch TX
# ports and the inputs of every held cell, which are the window ECO's and
# the spine step's (in run m10 repair_timing stopped with RSZ-3009 in front
# of u_tx_shift.wires[86], a launch register that the spine step holds).
# Their hold counts again in the check below.
set held_pins {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        dict set held_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
}
# Pins on held nets (the spine step's scan taps) are left out as well.
set endpoints {}
foreach pin [all_registers -data_pins] {
  if { [dict exists $held_pins [get_full_name $pin]] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [[sta::sta_to_db_net $net] isDoNotTouch] } {
    continue
  }
  lappend endpoints $pin
}

# Output ports whose net carries nothing else take their delay cell on the
# driver's side of the port.
set held_ports {}
foreach port [get_ports {stitch_tx* tx_fwd_clk}] {
  dict set held_ports [get_full_name $port] 1
}
set port_endpoints {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { [dict exists $held_ports $name] } {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1 } {
    puts "eco shift hold: output $name shares its net, and takes no delay cell"
    continue
  }
  lappend port_endpoints $port
}
lappend endpoints {*}$port_endpoints

proc pin_hold { pin } {
  set slack [get_property $pin slack_min]
  if { $slack == "" || ![string is double -strict $slack] } {
    return 1e9
  }
  return $slack
}
proc pin_arrival { pin } {
  set late 0.0
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if { $value != "" && [string is double -strict $value] } {
      set late [expr {max($late, $value)}]
    }
  }
  return $late
}
proc violators { endpoints margin } {
  set found {}
  foreach pin $endpoints {
    set slack [pin_hold $pin]
    if { $slack < $margin } {
      lappend found [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $found]
}
# A delay cell goes beside its register, but no nearer the inner edge than
# RTM_ECO_EDGE_KEEPOUT um: that edge carries about 800 signal pins, and in
# run m11 the window ECO's routing stood at 492 violations, nearly all in
# the band 3.5 um below it, where repair_timing had put hold buffers
# beside the input ports.
set eco_count 0
set ::edge_y [expr {[[$block getDieArea] yMax] - [ord::microns_to_dbu $::env(RTM_ECO_EDGE_KEEPOUT)]}]
proc put_delay { pin master } {
  set name "eco_shift_hold_$::eco_count"
  incr ::eco_count
  if { [sta::object_type $pin] == "Port" } {
    set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    set inst [[lindex [$net getITerms] 0] getInst]
    lassign [$inst getLocation] x y
    set y [expr {min($y, $::edge_y)}]
    insert_buffer -buffer_cell $master -net [$net getName] -buffer_name $name \
      -net_name "${name}_net" -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return [new_driver $pin $master]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set y [expr {min($y, $::edge_y)}]
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name \
    -net_name "${name}_net" -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return [new_driver $pin $master]
}
# insert_buffer names the cell after -buffer_name with a number of its own:
# the new cell is the driver of the endpoint's net, of the master asked for
proc new_driver { pin master } {
  if { [sta::object_type $pin] == "Port" } {
    set iterm [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getFirstOutput]
    if { $iterm == "NULL" } {
      utl::error FLW 9418 "eco shift hold: no driver of [get_full_name $pin] after the insertion"
    }
    set drivers [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  } else {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if { [llength $drivers] != 1 } {
    utl::error FLW 9418 "eco shift hold: no single driver in front of [get_full_name $pin] after the insertion"
  }
  set cell [get_cells -of_objects $drivers]
  if { [get_property $cell ref_name] != $master } {
    utl::error FLW 9418 "eco shift hold: the cell in front of [get_full_name $pin] is [get_full_name $cell], not a $master"
  }
  return $cell
}

# Scan paths first. The scan enable and scan inputs have no functional
# setup check, and repair_timing mends their misses with few cells, each
# driving only the violating pins of a net. Every endpoint with a
# functional setup check (the file's), every held pin and output ports are
# left out of it; in run m11 its cells on core_rst_n, fifo_run and
# fifo_stop_arm cost up to 136.8 ps of functional setup. In run p12's first
# trial the pass below took 1,260 cells alone, most of them on the scan
# enable pins of receive-tree registers (up to 55 ps short).
set excluded [get_ports {stitch_tx* tx_fwd_clk}]
foreach name [dict keys $held_pins] {
  lappend excluded {*}[get_pins -quiet $name]
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { [dict exists $functional $name] } {
    lappend excluded $pin
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [[sta::sta_to_db_net $net] isDoNotTouch] } {
    lappend excluded $pin
  }
}
lappend excluded {*}[all_outputs]
set_false_path -hold -to $excluded
repair_timing -hold -hold_margin $margin -verbose
unset_path_exceptions -hold -to $excluded
puts "eco shift hold: scan paths repaired, worst shift-mode hold now [worst_hold] ps"

# Each delay cell's hold gain (the worst corner's) and setup cost (the
# slow corner's late delay), measured in front of the worst register pin.
set found [violators $endpoints $margin]
if { [llength $found] == 0 } {
  puts "eco shift hold: no register pin under a $margin ps hold margin"
}
set table {}
if { [llength $found] > 0 } {
  set probe ""
  foreach entry $found {
    if { [sta::object_type [lindex $entry 0]] == "Pin" } {
      set probe [lindex $entry 0]
      break
    }
  }
  if { $probe == "" } {
    utl::error FLW 9417 "eco shift hold: no register pin under the margin to measure the delay cells on"
  }
  set hold_before [pin_hold $probe]
  set late_before [pin_arrival $probe]
  set cell [put_delay $probe [lindex $delay_names 0]]
  foreach master $delay_names {
    replace_cell $cell $master
    sta::delays_invalid
    lappend table [list $master [expr {[pin_hold $probe] - $hold_before}] \
      [expr {[pin_arrival $probe] - $late_before}]]
  }
  # remove_buffers with no instance strips every buffer
  if { [llength $cell] != 1 } {
    utl::error FLW 9417 "eco shift hold: the probe delay cell was not made"
  }
  set probe_name [get_full_name $cell]
  remove_buffers $cell
  if { [$block findInst $probe_name] != "NULL" } {
    utl::error FLW 9417 "eco shift hold: the probe delay cell was not removed"
  }
  set table [lsort -real -index 1 $table]
  foreach row $table {
    puts [format "eco shift hold: %s gains %.1f ps of hold for %.1f ps of setup" {*}$row]
  }
}

# Put the least delay cell that mends each miss in front of its pin, while
# its setup cost leaves the pin setup_keep ps of functional slack; where
# none mends it within that, the largest that fits, and the next pass adds
# another. A pin with no room left stays as it is and is listed.
set spent {}
set short {}
for { set pass 1 } { $pass <= 4 && [llength $found] > 0 } { incr pass } {
  set placed 0
  set samples {}
  foreach entry $found {
    lassign $entry pin slack
    set name [get_full_name $pin]
    set room 1e9
    if { [dict exists $functional $name] } {
      set room [expr {[dict get $functional $name] - $setup_keep}]
    }
    if { [dict exists $spent $name] } {
      set room [expr {$room - [dict get $spent $name]}]
    }
    set need [expr {$margin - $slack}]
    set choice ""
    foreach row $table {
      lassign $row master gain cost
      if { $cost > $room } {
        continue
      }
      set choice $row
      if { $gain >= $need } {
        break
      }
    }
    if { $choice == "" } {
      dict set short $name [format %.1f $slack]
      continue
    }
    lassign $choice master gain cost
    if { [catch { put_delay $pin $master } message] } {
      puts "eco shift hold: no delay cell in front of $name: $message"
      dict set short $name [format %.1f $slack]
      continue
    }
    if { ![dict exists $spent $name] } {
      dict set spent $name 0.0
    }
    dict set spent $name [expr {[dict get $spent $name] + $cost}]
    incr placed
    if { $placed <= 3 } {
      lappend samples [list $pin $slack $master]
    }
  }
  sta::delays_invalid
  foreach sample $samples {
    lassign $sample pin slack master
    puts [format "eco shift hold: pass %d, %s at %.1f ps, %s, now %.1f ps" $pass [get_full_name $pin] $slack $master [pin_hold $pin]]
  }
  puts "eco shift hold: pass $pass put $placed delay cells in front of [llength $found] pins under the margin"
  if { $placed == 0 } {
    break
  }
  set found [violators $endpoints $margin]
  foreach entry $found {
    dict unset short [get_full_name [lindex $entry 0]]
  }
}
foreach entry [violators $endpoints 0] {
  lassign $entry pin slack
  puts [format "eco shift hold: %s still misses shift-mode hold by %.1f ps%s" [get_full_name $pin] [expr {-$slack}] \
    [expr {[dict exists $short [get_full_name $pin]] ? ", with no functional setup slack left for a delay cell" : ""}]]
}
set_dont_use $delay_cells
rtm_legalize_changed $masters
rtm_release $held
set after [worst_hold]

# list the new, moved and resized cells for the window ECO's routing step
set changed [rtm_changed_cells $origins $masters]
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt w]
foreach name [lsort -unique [concat $listed $changed]] {
  puts $stream $name
}
close $stream
puts "eco shift hold: worst shift-mode hold $before ps before, $after ps after (wires of new nets estimated), [llength $changed] cells new, moved or resized"
# A miss that is left (listed above) goes on to sign-off, which judges it.
if { $after < 0 } {
  utl::warn FLW 9411 "eco shift hold: shift-mode hold still misses by $after ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
