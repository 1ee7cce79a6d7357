# Cell placement helpers

proc rtm_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 9201 "place: cell $name not loaded"
  }
  return $master
}

proc rtm_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# rows and fixed cells
proc rtm_rows_init {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set ::rtm_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set ::rtm_rows [expr {($y - $core_y0) / $row_height}] $row
  }
  set ::rtm_taken {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      continue
    }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend ::rtm_taken [expr {($y - $core_y0) / $row_height}] [list [$box xMin] [$box xMax]]
    }
  }
  set ::rtm_site $site_width
  set ::rtm_core_x0 $core_x0
  set ::rtm_core_y0 $core_y0
  set ::rtm_row_height $row_height
}

# place a cell centred near x (um) in a row, clear of fixed cells
proc rtm_put { inst row_index x_centre { keep 1 } } {
  set width [[$inst getMaster] getWidth]
  set want [expr {[ord::microns_to_dbu $x_centre] - $width / 2}]
  set x [expr {$::rtm_core_x0 + round(double($want - $::rtm_core_x0) / $::rtm_site) * $::rtm_site}]
  set taken [expr {[dict exists $::rtm_taken $row_index] ? [dict get $::rtm_taken $row_index] : {}}]
  for { set step 0 } { $step < 400 } { incr step } {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::rtm_site}]
    set left [expr {$x + $offset}]
    set clear 1
    foreach span $taken {
      lassign $span x0 x1
      if { $left < $x1 && $left + $width > $x0 } {
        set clear 0
        break
      }
    }
    if { $clear } {
      break
    }
  }
  if { !$clear } {
    utl::error FLW 9202 "place: no room for [$inst getName] in row $row_index"
  }
  dict lappend ::rtm_taken $row_index [list $left [expr {$left + $width}]]
  set row [dict get $::rtm_rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [expr {$::rtm_core_y0 + $row_index * $::rtm_row_height}]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch $keep
}

# A net takes its driver's name with _net, since Verilog keeps nets and
# instances in one name space.
proc rtm_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc rtm_new_buffer { name master input output } {
  set inst [odb::dbInst_create [ord::get_db_block] [rtm_master $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc rtm_pin_x { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# row index of a height in um
proc rtm_row { y } {
  return [expr {int(round(double([ord::microns_to_dbu $y] - $::rtm_core_y0) / $::rtm_row_height))}]
}

