# Stitch TX window ECO

# Takes the pair of forwarded-clock branch cells, and for each stitch TX pin
# the flavours of its launch register and port buffer, that leave the most slack at every corner
# (window_scan.tcl), swaps them in on the routed database after the
# shift-mode ECO (eco_scan_leg.tcl, or eco_shift_hold.tcl), legalizes the
# neighbours and routes the nets of both ECOs' cells again. A cell's
# flavour moves its pin by a few picoseconds without new wire, which
# narrows the spread of the 136 pins that the pair alone cannot.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_hold.odb 5_route.sdc
set block [ord::get_db_block]

# cells that the shift-mode ECO added or moved, and nets (net:NAME) that it
# changed
set hold_cells {}
set hold_nets {}
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if { $name == "" } {
    continue
  }
  if { [string match net:* $name] } {
    set net [$block findNet [string range $name 4 end]]
    if { $net == "NULL" } {
      utl::error FLW 9405 "eco window: shift ECO net $name is not in the database"
    }
    lappend hold_nets $net
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9404 "eco window: hold ECO cell $name is not in the database"
  }
  lappend hold_cells $inst
}
close $stream

# pick the pair and the port buffers' flavours
# For each pair, each spine leaf takes the flavour (as built or of
# RTM_ECO_PORT_VTS) that leaves its worst pin the most slack, and each pin
# the flavours of its launch register and port buffer that leave it the
# most slack on both sides at every corner; the pair with the best worst
# pin wins. A leaf's flavour moves its pins together in a step of its own,
# so that the pins' steps of 3 to 9 ps at SS fall nearer the window's
# middle.
set pairs {}
set deltas {}
foreach corner $::env(RTM_ECO_CORNERS) {
  set stream [open $::env(RESULTS_DIR)/window_$corner.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    switch -- [lindex $line 0] {
      pair {
        if { [llength $line] != 6 } {
          utl::error FLW 9403 "eco window: unreadable line '$line' in window_$corner.txt"
        }
        lassign $line - leaf_copy delay pin setup hold
        dict set pairs "$leaf_copy $delay" $pin $corner [list $setup $hold]
      }
      vt {
        if { [llength $line] != 5 } {
          utl::error FLW 9403 "eco window: unreadable line '$line' in window_$corner.txt"
        }
        lassign $line - flavour pin dsetup dhold
        dict set deltas $flavour $pin $corner [list $dsetup $dhold]
      }
      leaf {
        if { [llength $line] != 6 } {
          utl::error FLW 9403 "eco window: unreadable line '$line' in window_$corner.txt"
        }
        lassign $line - flavour leaf pin dsetup dhold
        dict set leaf_deltas $flavour $pin $corner [list $dsetup $dhold]
        dict set pin_leaf $pin $leaf
      }
      default {
        utl::error FLW 9403 "eco window: unreadable line '$line' in window_$corner.txt"
      }
    }
  }
  close $stream
}
set pair_count [expr {[llength $::env(RTM_ECO_LEAF_CELLS)] * [llength $::env(RTM_ECO_DELAY_CELLS)]}]
if { [dict size $pairs] != $pair_count } {
  utl::error FLW 9410 "eco window: [dict size $pairs] pairs in the tables, expected $pair_count"
}
if { ![info exists leaf_deltas] } {
  utl::error FLW 9410 "eco window: no leaf lines in the tables"
}
set leaf_names [lsort -unique [dict values $pin_leaf]]

# the best slack of one pin at every corner, over its own flavours, with
# its leaf in flavour leaf_flavour ({} as built)
proc pin_best { corners pin leaf_flavour } {
  set pin_best -1e9
  set pin_flavour ""
  foreach flavour [concat {{}} [dict keys $::deltas]] {
    set slack 1e9
    foreach corner $::env(RTM_ECO_CORNERS) {
      lassign [dict get $corners $corner] setup hold
      foreach {table key} [list $::deltas $flavour $::leaf_deltas $leaf_flavour] {
        if { $key == "" } {
          continue
        }
        if { ![dict exists $table $key $pin $corner] } {
          utl::error FLW 9410 "eco window: no $key flavour change for $pin at the $corner corner"
        }
        lassign [dict get $table $key $pin $corner] dsetup dhold
        set setup [expr {$setup + $dsetup}]
        set hold [expr {$hold + $dhold}]
      }
      set slack [expr {min($slack, $setup, $hold)}]
    }
    # a slower flavour must gain at least 0.5 ps to be taken
    if { $slack > $pin_best + ($flavour == "" ? 0 : 0.5) } {
      set pin_best $slack
      set pin_flavour $flavour
    }
  }
  return [list $pin_best $pin_flavour]
}

set best ""
set best_slack -1e9
dict for {key pins} $pairs {
  if { [dict size $pins] != 136 } {
    utl::error FLW 9410 "eco window: pair $key has [dict size $pins] pins in the tables, expected 136"
  }
  dict for {pin corners} $pins {
    if { [dict size $corners] != [llength $::env(RTM_ECO_CORNERS)] } {
      utl::error FLW 9410 "eco window: pin $pin of pair $key is not timed at every corner"
    }
  }
  # each leaf takes the flavour that leaves its worst pin the most slack,
  # each pin its own flavours on top
  set worst 1e9
  set choice {}
  set leaf_choice {}
  foreach leaf $leaf_names {
    set leaf_best -1e9
    foreach leaf_flavour [concat {{}} [dict keys $leaf_deltas]] {
      set leaf_worst 1e9
      set leaf_pins {}
      dict for {pin corners} $pins {
        if { [dict get $pin_leaf $pin] != $leaf } {
          continue
        }
        lassign [pin_best $corners $pin $leaf_flavour] slack flavour
        set leaf_worst [expr {min($leaf_worst, $slack)}]
        if { $flavour != "" } {
          dict set leaf_pins $pin $flavour
        }
      }
      # a slower leaf flavour must gain at least 0.5 ps to be taken
      if { $leaf_worst > $leaf_best + ($leaf_flavour == "" ? 0 : 0.5) } {
        set leaf_best $leaf_worst
        set leaf_best_flavour $leaf_flavour
        set leaf_best_pins $leaf_pins
      }
    }
    if { $leaf_best_flavour != "" } {
      dict set leaf_choice $leaf $leaf_best_flavour
    }
    set choice [dict merge $choice $leaf_best_pins]
    set worst [expr {min($worst, $leaf_best)}]
  }
  puts [format "eco window: pair %s, worst pin %.1f ps with %d pins and %d leaves slower" \
    $key $worst [dict size $choice] [dict size $leaf_choice]]
  if { $worst > $best_slack } {
    set best $key
    set best_slack $worst
    set best_choice $choice
    set best_leaf_choice $leaf_choice
  }
}
lassign $best leaf_copy delay
puts [format "eco window: %s and %s with %d pins and %d leaves slower, worst window slack %.1f ps at any corner" \
  $leaf_copy $delay [dict size $best_choice] [dict size $best_leaf_choice] $best_slack]

# swap the cells and note every cell the legalizer moves
set origins {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
}
set changed {}
foreach {name master} [list tx_fwd_delay_0 $leaf_copy tx_fwd_delay_1 $delay] {
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] != $master } {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    lappend changed $inst
  }
}
# The launch registers and port buffers keep their footprint and pins, so
# their wires stay.
proc swap_flavour { inst flavour } {
  if { $flavour == "-" } {
    return 0
  }
  regsub {_75t_[A-Z]+$} [[$inst getMaster] getName] "_75t_$flavour" other
  set master [[ord::get_db] findMaster $other]
  if { $master == "NULL" } {
    utl::error FLW 9413 "eco window: no cell $other"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
  return 1
}
set port_swaps 0
dict for {pin flavour} $best_choice {
  set bterm [$block findBTerm $pin]
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  set register ""
  if { $buffer != "" } {
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set register [$iterm getInst]
      }
    }
  }
  if { $register == "" } {
    utl::error FLW 9412 "eco window: port $pin has no port buffer and launch register"
  }
  lassign [split $flavour .] register_vt buffer_vt
  incr port_swaps [swap_flavour $register $register_vt]
  incr port_swaps [swap_flavour $buffer $buffer_vt]
}
puts "eco window: $port_swaps launch registers and port buffers swapped to a slower flavour, on [dict size $best_choice] pins"
# the leaves keep their footprint and pins as well
dict for {name flavour} $best_leaf_choice {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9414 "eco window: spine leaf $name not found"
  }
  swap_flavour $inst $flavour
  puts "eco window: $name to [[$inst getMaster] getName]"
}
if { [llength $changed] == 0 && [llength $hold_cells] == 0 && [llength $hold_nets] == 0 } {
  puts "eco window: the routed cells are already the best pair, and no hold cells were added"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
lappend changed {*}$hold_cells
remove_fillers
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $origins $name] && [dict get $origins $name] != [$inst getOrigin] } {
    lappend changed $inst
  }
}

# route the nets of the changed cells again
global_route -start_incremental
set nets {}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $hold_nets {
  dict set nets [$net getName] $net
}
set unguided 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
global_route -end_incremental
# A net that the shift-mode ECO created has neither wire nor guides, and the
# incremental global routing above gives it none, so detailed routing would
# leave it open (run r4e's first ECOs). Global routing of the whole block
# then gives every net guides; detailed routing keeps the complete wires.
if { $unguided > 0 } {
  puts "eco window: $unguided nets without guides, global routing again"
  global_route
}
puts "eco window: [llength [lsort -unique $changed]] cells changed or moved, [dict size $nets] nets rerouted"
# route (eco_route.tcl), which writes 5_route.odb, or leaves a database and
# a marker for a retry in a new session
set ::rtm_eco_route_inline 1
source $::env(RTM_LEVEL_DIR)/eco_route.tcl
