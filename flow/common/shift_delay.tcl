# Delay cells in front of shift-mode hold misses, within each pin's
# functional setup slack
#
# Shared by the partition's shift-mode hold ECO and its touch-up after
# routing, and by the top's shift-mode hold ECO. The sourcing script sets
# ::rtm_delay_prefix (the new cells' names) and the environment gives
# RTM_ECO_EDGE_KEEPOUT (0 where no edge is kept clear).

# the functional setup slack of each endpoint at SS, in ps, as the
# functional setup step (eco_setup.tcl) wrote it, less what earlier delay
# cells spent (eco_shift_hold_spent.txt, where it exists)
proc rtm_functional_room { } {
  set room {}
  foreach file {eco_setup_slack.txt eco_shift_hold_spent.txt} sign {1 -1} {
    set path $::env(RESULTS_DIR)/$file
    if { $file == "eco_shift_hold_spent.txt" && ![file exists $path] } {
      continue
    }
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
      if { $line == "" && $sign < 0 } {
        continue
      }
      if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
        utl::error FLW 9415 "shift delay: unreadable line '$line' in $file"
      }
      lassign $line name value
      if { $sign > 0 } {
        dict set room $name $value
      } elseif { [dict exists $room $name] } {
        dict set room $name [expr {[dict get $room $name] - $value}]
      }
    }
    close $stream
  }
  if { [dict size $room] == 0 } {
    utl::error FLW 9415 "shift delay: eco_setup_slack.txt names no endpoint"
  }
  return $room
}

# Endpoints: register data pins and output ports, without the stitch TX
# ports and the inputs of every held cell, which are the window ECO's and
# the spine step's (in run m10 repair_timing stopped with RSZ-3009 in front
# of u_tx_shift.wires[86], a launch register that the spine step holds).
# Their hold counts again in the check below. Sets ::held_pins.
proc rtm_shift_endpoints { } {
  set block [ord::get_db_block]
  set ::held_pins {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          dict set ::held_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
  # Pins on held nets (the spine step's scan taps) are left out as well.
  # At the top, the input pins of the partitions and SRAMs are endpoints too.
  set data_pins [all_registers -data_pins]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { ![string match -nocase *clk* [get_property $pin lib_pin_name]] } {
        lappend data_pins $pin
      }
    }
  }
  set endpoints {}
  foreach pin $data_pins {
    if { [dict exists $::held_pins [get_full_name $pin]] } {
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
  foreach port [get_ports {stitch_tx* tx_fwd_clk*}] {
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
      puts "shift delay: output $name shares its net, and takes no delay cell"
      continue
    }
    lappend port_endpoints $port
  }
  lappend endpoints {*}$port_endpoints
  return $endpoints
}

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
set ::eco_count 0
set ::edge_y [expr {[[[ord::get_db_block] getDieArea] yMax] - [ord::microns_to_dbu $::env(RTM_ECO_EDGE_KEEPOUT)]}]
proc put_delay { pin master } {
  set name "${::rtm_delay_prefix}_$::eco_count"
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
  # a block's origin is far from its pins
  if { [[$inst getMaster] isBlock] } {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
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
      utl::error FLW 9418 "shift delay: no driver of [get_full_name $pin] after the insertion"
    }
    set drivers [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  } else {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if { [llength $drivers] != 1 } {
    utl::error FLW 9418 "shift delay: no single driver in front of [get_full_name $pin] after the insertion"
  }
  set cell [get_cells -of_objects $drivers]
  if { [get_property $cell ref_name] != $master } {
    utl::error FLW 9418 "shift delay: the cell in front of [get_full_name $pin] is [get_full_name $cell], not a $master"
  }
  return $cell
}

# Take the probe cell out by moving its loads back to its input net.
# remove_buffers merges the two nets, and on run t14's top the global
# router's merge stopped the step (GRT-0013) on a net it held no route for.
proc rtm_unbuffer { cell } {
  set inst [sta::sta_to_db_inst $cell]
  set in_net "NULL"
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set in_net $net
    } elseif { [$iterm isOutputSignal] } {
      set out_net $net
    }
  }
  if { $in_net == "NULL" || $out_net == "NULL" || [llength [$out_net getBTerms]] > 0 } {
    utl::error FLW 9419 "shift delay: cannot take [get_full_name $cell] out"
  }
  foreach load [$out_net getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Each delay cell's hold gain (the worst corner's) and setup cost (the
# slow corner's late delay), measured in front of the worst register pin.
proc rtm_delay_table { found delay_names } {
  set block [ord::get_db_block]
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
      utl::error FLW 9417 "shift delay: no register pin under the margin to measure the delay cells on"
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
      utl::error FLW 9417 "shift delay: the probe delay cell was not made"
    }
    set probe_name [get_full_name $cell]
    rtm_unbuffer $cell
    if { [$block findInst $probe_name] != "NULL" } {
      utl::error FLW 9417 "shift delay: the probe delay cell was not removed"
    }
    set table [lsort -real -index 1 $table]
    foreach row $table {
      puts [format "shift delay: %s gains %.1f ps of hold for %.1f ps of setup" {*}$row]
    }
  }
  return $table
}

# Put the least delay cell that mends each miss in front of its pin, while
# its setup cost leaves the pin setup_keep ps of functional slack; where
# none mends it within that, the largest that fits, and the next pass adds
# another. A pin with no room left stays as it is and is listed. Returns
# the setup spent at each pin and the pins left short.
proc rtm_delay_passes { endpoints found functional table margin setup_keep } {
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
        puts "shift delay: no delay cell in front of $name: $message"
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
      puts [format "shift delay: pass %d, %s at %.1f ps, %s, now %.1f ps" $pass [get_full_name $pin] $slack $master [pin_hold $pin]]
    }
    puts "shift delay: pass $pass put $placed delay cells in front of [llength $found] pins under the margin"
    if { $placed == 0 } {
      break
    }
    set found [violators $endpoints $margin]
    foreach entry $found {
      dict unset short [get_full_name [lindex $entry 0]]
    }
  }
  return [list $spent $short]
}

# list the endpoints that still miss, and why
proc rtm_report_misses { endpoints short label } {
  foreach entry [violators $endpoints 0] {
    lassign $entry pin slack
    puts [format "%s: %s still misses shift-mode hold by %.1f ps%s" $label [get_full_name $pin] [expr {-$slack}] \
      [expr {[dict exists $short [get_full_name $pin]] ? ", with no functional setup slack left for a delay cell" : ""}]]
  }
}
