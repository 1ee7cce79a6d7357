# Clock buffers that share a supply rail, moved onto the supply straps

# The top's worst static drop is at the tree builder's large clock buffers
# where two of them stand on one row rail: in runs m1 and m2 the TX flit
# path's leaf buffers 1 and 2 (BUFx24) stood one above the other at x 454.2
# um, 1.6 um from the nearest M5 VSS strap, and their shared rail read 10.6
# mV of VSS drop (1.513% against 1.5) while the straps around them read
# under 0.5 mV; the RX path's leaf buffers 1 and 2 stood the same way and
# read 8.0 mV. The current of such a pair runs along the M1 and M2 rails,
# 18 nm wide, to the M5 straps' vias, 5.4 um apart. Each buffer of such a
# pair is moved along its row so that its middle stands on an M5 VSS strap,
# a different strap for each, and the legalizer then places it there or
# beside it; the move is within one strap pitch, so the tree's wires change
# by a few micrometres.
#
# rtm_clock_buffers_to_straps returns the moved cells.
proc rtm_clock_buffers_to_straps { } {
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu 5.4]
  # the M5 VSS straps' centres in x, with their extent in y
  set straps {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M5" || [$box getDY] < [$box getDX] } {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if { [llength $straps] == 0 } {
    utl::error FLW 9521 "clock supply: no M5 VSS straps in the database"
  }
  # large clock buffers, by the rail under their VSS pin
  set rails {}
  foreach inst [$block getInsts] {
    if { ![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set supply [$inst findITerm VSS]
    set origin [$inst getOrient]
    # the VSS rail runs along the cell's bottom edge unless the row is flipped
    set rail [expr {[string match MX* $origin] || $origin == "R180" ? [$box yMax] : [$box yMin]}]
    dict lappend rails $rail [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
  set moved {}
  dict for {rail cells} $rails {
    set cells [lsort -integer -index 0 $cells]
    # pairs and runs of buffers within one strap pitch of each other
    set groups {}
    set group {}
    foreach cell $cells {
      if { [llength $group] > 0 && [lindex $cell 0] - [lindex [lindex $group end] 0] >= $pitch } {
        lappend groups $group
        set group {}
      }
      lappend group $cell
    }
    lappend groups $group
    foreach group $groups {
      if { [llength $group] < 2 } {
        continue
      }
      set taken {}
      foreach cell $group {
        lassign $cell x inst
        # the trunk's buffers are FIRM and held as built (run m6 stopped on
        # clk_trunk_west, which shared a rail with a leaf buffer)
        if { [$inst getPlacementStatus] != "PLACED" || [$inst isDoNotTouch] } {
          continue
        }
        # the nearest strap across this rail that no buffer of the group has
        set best {}
        foreach strap $straps {
          lassign $strap sx y0 y1
          if { $rail < $y0 || $rail > $y1 || $sx in $taken } {
            continue
          }
          if { $best == {} || abs($sx - $x) < abs($best - $x) } {
            set best $sx
          }
        }
        if { $best == {} || abs($best - $x) > $pitch } {
          continue
        }
        lappend taken $best
        lassign [$inst getLocation] lx ly
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$best - $width / 2}] $ly
        lappend moved $inst
        puts [format "clock supply: %s (%s) from x %.2f to %.2f um, over the VSS strap" [$inst getName] \
          [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $best]]
      }
    }
  }
  puts "clock supply: [llength $moved] clock buffers moved onto straps"
  return $moved
}
