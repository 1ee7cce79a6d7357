# Pin placement procedures

# Return the track of a layer nearest to a coordinate, so that every pin
# lies on the track grid that the platform builds (x tracks of M5, y tracks
# of M4).
proc rtm_track { layer_name axis value } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if { $axis == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $value]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {int(round(double($target - $first) / $step))}]
  return [ord::dbu_to_microns [expr {$first + $index * $step}]]
}

proc rtm_m5_track { x } {
  return [rtm_track M5 x $x]
}

# Place one pin on a die edge: on M5 at x on the south or north edge, on M4
# at y on the west or east edge.
proc rtm_place_pin { name position edge } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 9001 "pin $name not found in [$block getName]"
  }
  set die [$block getDieArea]
  switch $edge {
    south {
      set location [list $position [ord::dbu_to_microns [$die yMin]]]
    }
    north {
      set location [list $position [ord::dbu_to_microns [$die yMax]]]
    }
    west {
      set location [list [ord::dbu_to_microns [$die xMin]] $position]
    }
    east {
      set location [list [ord::dbu_to_microns [$die xMax]] $position]
    }
  }
  if { $edge in {south north} } {
    place_pin -pin_name $name -layer M5 -location $location \
      -pin_size {0.024 0.192} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M4 -location $location \
      -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

# Place a list of pins from x onwards, step apart (negative steps go west).
proc rtm_place_row { names x step edge } {
  foreach name $names {
    rtm_place_pin $name [rtm_m5_track $x] $edge
    set x [expr {$x + $step}]
  }
}

# Place a list of pins from y upwards on the west or east edge, step apart.
proc rtm_place_column { names y step edge } {
  foreach name $names {
    rtm_place_pin $name [rtm_track M4 y $y] $edge
    set y [expr {$y + $step}]
  }
}

# Expand a bus into its bits, lowest first.
proc rtm_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
