# Clearance of signal wires from the clock trunk's wide wires

# Procedures for eco_route.tcl. The trunk's M6 and M7 wires are three times
# the minimum width (trunk.tcl), and the LEF's spacing table asks 0.072 um
# beside any wire wider than 0.033 um.

# the M6 and M7 rectangles of a net's wire: {layer xmin ymin xmax ymax}
proc rtm_wire_rects { net layers } {
  set rects {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $rects
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { [$shape isVia] } {
        # the via's outline stands for its metal on each of its two layers
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [[$shape getVia] getTechVia]
        }
        set box [$shape getBox]
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if { $layer in $layers } {
            lappend rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if { $layer in $layers } {
          lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  return $rects
}

# the signal nets whose M6 or M7 metal runs beside a wide M6 or M7 wire of
# the nets named in trunk_names, closer than spacing (dbu)
proc rtm_nets_near_wide { block trunk_names spacing } {
  set wide {}
  foreach name $trunk_names {
    foreach rect [rtm_wire_rects [$block findNet $name] {M6 M7}] {
      lassign $rect layer x0 y0 x1 y1
      if { min($x1 - $x0, $y1 - $y0) > [ord::microns_to_dbu 0.033] } {
        lappend wide $rect
      }
    }
  }
  if { [llength $wide] == 0 } {
    return {}
  }
  # nets whose pins lie within reach of a wide wire
  set reach [ord::microns_to_dbu 50.0]
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getName] in $trunk_names } {
      continue
    }
    set box [$net getTermBBox]
    set close 0
    foreach rect $wide {
      lassign $rect layer x0 y0 x1 y1
      if { [$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach \
        && [$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach } {
        set close 1
        break
      }
    }
    if { !$close } {
      continue
    }
    foreach rect [rtm_wire_rects $net {M6 M7}] {
      lassign $rect layer a0 b0 a1 b1
      foreach other $wide {
        lassign $other other_layer x0 y0 x1 y1
        if { $layer != $other_layer } {
          continue
        }
        set dx [expr {max(0, $x0 - $a1, $a0 - $x1)}]
        set dy [expr {max(0, $y0 - $b1, $b0 - $y1)}]
        # side by side, with a common run in x or in y; two shapes that
        # meet only corner to corner are left to the corner spacing rule,
        # which the router holds (run e1's first pass routed two such nets
        # again and they came back the same)
        if { ($dx == 0 && $dy < $spacing) || ($dy == 0 && $dx < $spacing) } {
          dict set found [$net getName] [list $layer $dx $dy $a0 $b0]
        }
      }
    }
  }
  return $found
}

# Routing blockages that keep signal wires off the track two pitches from a
# wide trunk wire. The trunk wire is 0.096 um wide on its track, so a
# minimum-width wire two tracks away (pitch 0.064 um) stands 0.064 um from
# its edge, which the router takes as legal and sign-off's checker, holding
# the LEF's 0.072 um, does not. Each blockage is a strip along the wire's
# long side, as long as the wire and from 0.073 to 0.095 um off its edge:
# it lies under any wire on that track, keeps the trunk's own 0.072 um,
# and leaves the next track (0.128 um off the edge) 0.032 um, the minimum
# spacing. The strips stop at the wire's ends, since a strip running past
# them lies under signal wires that cross the track corner to corner with
# the trunk (on run e1's final database, 12 nets where the trunk steps
# round a crossing wire), which sign-off's checker does not mark. Strips
# that would come closer than 0.073 um to any trunk shape are left out (a
# strip beside a via's pad inside the wire would stand 0.052 um from the
# wire's edge).
# Returns the blockages, for rtm_remove_blockages once routing is done.
proc rtm_trunk_blockages { block trunk_names } {
  set tech [$block getTech]
  set wide {}
  set all {}
  foreach name $trunk_names {
    foreach rect [rtm_wire_rects [$block findNet $name] {M6 M7}] {
      lappend all $rect
      lassign $rect layer x0 y0 x1 y1
      if { min($x1 - $x0, $y1 - $y0) > [ord::microns_to_dbu 0.033] } {
        lappend wide $rect
      }
    }
  }
  set near [ord::microns_to_dbu 0.073]
  set far [ord::microns_to_dbu 0.095]
  set past 0
  set die [$block getDieArea]
  set strips {}
  foreach rect $wide {
    lassign $rect layer x0 y0 x1 y1
    set candidates {}
    if { $x1 - $x0 >= $y1 - $y0 } {
      lappend candidates [list [expr {$x0 - $past}] [expr {$y1 + $near}] [expr {$x1 + $past}] [expr {$y1 + $far}]]
      lappend candidates [list [expr {$x0 - $past}] [expr {$y0 - $far}] [expr {$x1 + $past}] [expr {$y0 - $near}]]
    }
    if { $y1 - $y0 >= $x1 - $x0 } {
      lappend candidates [list [expr {$x1 + $near}] [expr {$y0 - $past}] [expr {$x1 + $far}] [expr {$y1 + $past}]]
      lappend candidates [list [expr {$x0 - $far}] [expr {$y0 - $past}] [expr {$x0 - $near}] [expr {$y1 + $past}]]
    }
    foreach strip $candidates {
      lassign $strip a0 b0 a1 b1
      if { $a0 < [$die xMin] || $b0 < [$die yMin] || $a1 > [$die xMax] || $b1 > [$die yMax] } {
        continue
      }
      set close 0
      foreach other $all {
        lassign $other other_layer c0 d0 c1 d1
        if { $other_layer == $layer && $a0 < $c1 + $near && $a1 > $c0 - $near \
          && $b0 < $d1 + $near && $b1 > $d0 - $near } {
          set close 1
          break
        }
      }
      if { !$close } {
        lappend strips [list $layer $a0 $b0 $a1 $b1]
      }
    }
  }
  set blockages {}
  foreach strip [lsort -unique $strips] {
    lassign $strip layer a0 b0 a1 b1
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $a0 $b0 $a1 $b1]
  }
  puts "trunk clearance: [llength $blockages] routing blockages beside [llength $wide] wide trunk shapes"
  return $blockages
}

proc rtm_remove_blockages { blockages } {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
