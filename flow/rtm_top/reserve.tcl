# Reserved clock sites

# Fill the free sites of each reserved region with fixed decap cells, which
# keep logic out through placement and legalization. The regions are the
# soft blockages that the floorplan marks. The clock step removes the cells
# named rtm_reserved_* and puts the trunk buffers and flit-path gates there.
set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  if { $master == "NULL" } {
    utl::error FLW 9021 "reserve: master ${name}_ASAP7_75t_R not loaded"
  }
  lappend fill_masters $master
}

set regions {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend regions [$blockage getBBox]
  }
}
if { [llength $regions] == 0 } {
  utl::error FLW 9022 "reserve: no reserved region in the floorplan"
}

set placed 0
foreach region $regions {
  set occupants {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isPlaced] && [$box xMax] > [$region xMin] && [$box xMin] < [$region xMax]
         && [$box yMax] > [$region yMin] && [$box yMin] < [$region yMax] } {
      lappend occupants $inst
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$region yMin] || [$row_box yMin] >= [$region yMax]
         || [$row_box xMax] <= [$region xMin] || [$row_box xMin] >= [$region xMax] } {
      continue
    }

    # take every site that the region touches, so no cell can overlap its edge
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max(0, int(floor(double([$region xMin] - $origin) / $site_width)))}]
    set last [expr {min([$row getSiteCount], int(ceil(double([$region xMax] - $origin) / $site_width)))}]

    # mark the sites that taps and other cells already take
    set taken [dict create]
    foreach inst $occupants {
      set box [$inst getBBox]
      if { [$box yMin] != [$row_box yMin] } {
        continue
      }
      for { set x [$box xMin] } { $x < [$box xMax] } { incr x $site_width } {
        dict set taken [expr {($x - $origin) / $site_width}] 1
      }
    }

    # fill each free run with the widest cells that fit
    set site $first
    while { $site < $last } {
      if { [dict exists $taken $site] } {
        incr site
        continue
      }
      set run 0
      while { $site + $run < $last && ![dict exists $taken [expr {$site + $run}]] } {
        incr run
      }
      foreach master $fill_masters {
        set width [expr {[$master getWidth] / $site_width}]
        while { $run >= $width } {
          set inst [odb::dbInst_create $block $master "rtm_reserved_$placed"]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {$origin + $site * $site_width}] [$row_box yMin]
          $inst setPlacementStatus FIRM
          incr placed
          incr site $width
          incr run -$width
        }
      }
    }
  }
}
global_connect
puts "reserve: $placed placeholder cells in [llength $regions] regions"
