# Scan enable branch to the partitions

# The flow's repair buffers scan_en as one chain through the fabric's scan
# registers. In run t14 the chain ran 53 buffers and 4.4 ns from the port
# buffer, and g_channel[3].u_channel/scan_en, near its end, missed shift-mode
# setup by 35.2 ps at WC, while the fabric's own scan enables had time to
# spare. Here the partitions' scan_en pins leave the chain for a branch of
# repeaters of their own, fed from the port buffer's output net. The
# repeaters stand at most step_um apart on the line from the port buffer to
# the farthest pin, and each pin goes on the net of the last repeater before
# it. The legalizer places the repeaters with the step's other new cells.
#
# rtm_scan_en_branch returns the new repeaters and the drivers of the chain
# nets that lost a pin, whose wires must be routed again.
proc rtm_scan_en_branch { step_um master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 9611 "scan_en branch: no master $master_name"
  }
  if { [$block findInst scan_en_branch_0] != "NULL" } {
    puts "scan_en branch: built in an earlier round"
    return {}
  }

  # find the port buffer
  set port [$block findBTerm scan_en]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 9612 "scan_en branch: no scan_en port net"
  }
  set loads [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
  if { [llength $loads] != 1 } {
    utl::error FLW 9613 "scan_en branch: the scan_en port drives [llength $loads] cells, not one port buffer"
  }
  set source_pin [[lindex $loads 0] findITerm Y]
  if { $source_pin == "NULL" || [$source_pin getNet] == "NULL" } {
    utl::error FLW 9614 "scan_en branch: the port buffer [[lindex $loads 0] getName] drives no net"
  }
  set feed [$source_pin getNet]
  lassign [$source_pin getAvgXY] ok sx sy

  # collect the partitions' pins by their distance from the port buffer
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin [$inst findITerm scan_en]
    if { $pin == "NULL" || [$pin getNet] == "NULL" } {
      continue
    }
    lassign [$pin getAvgXY] ok x y
    lappend pins [list [expr {abs($x - $sx) + abs($y - $sy)}] $x $y $pin]
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 9615 "scan_en branch: no partition has a scan_en pin"
  }
  set pins [lsort -real -index 0 $pins]
  lassign [lindex $pins end] far ex ey

  # place the repeaters on the line to the farthest pin
  set step [ord::microns_to_dbu $step_um]
  set count [expr {max(1, int(ceil(double($far) / $step)))}]
  set repeaters {}
  set nets {}
  set input $feed
  for { set k 0 } { $k < $count } { incr k } {
    set name scan_en_branch_$k
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    set x [expr {round($sx + ($ex - $sx) * double($k) / $count)}]
    set y [expr {round($sy + ($ey - $sy) * double($k) / $count)}]
    $repeater setOrient R0
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    lappend repeaters [list [expr {$far * double($k) / $count}] $repeater $output]
    set input $output
  }

  # move each pin onto the branch
  set changed {}
  foreach entry $pins {
    lassign $entry distance x y pin
    set old [$pin getNet]
    foreach iterm [$old getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        lappend changed [[$iterm getInst] getName]
      }
    }
    set net [lindex [lindex $repeaters 0] 2]
    foreach repeater $repeaters {
      if { [lindex $repeater 0] <= $distance } {
        set net [lindex $repeater 2]
      }
    }
    $pin disconnect
    $pin connect $net
    puts [format "scan_en branch: %s/scan_en from %s to %s, %.1f um from the port buffer" \
      [[$pin getInst] getName] [$old getName] [$net getName] [ord::dbu_to_microns [expr {round($distance)}]]]
  }
  foreach repeater $repeaters {
    lappend changed [[lindex $repeater 1] getName]
  }

  # remove chain buffers left with no load, whose driver's net is then
  # routed again
  foreach name [lsort -unique $changed] {
    set inst [$block findInst $name]
    if { [string match scan_en_branch_* $name] || ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        lappend changed [[$iterm getInst] getName]
      }
    }
    puts "scan_en branch: $name drives nothing now, removed"
    set changed [lsearch -all -inline -not -exact $changed $name]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts [format "scan_en branch: %d repeaters (%s) over %.1f um for %d pins" $count $master_name \
    [ord::dbu_to_microns [expr {round($far)}]] [llength $pins]]
  return [lsort -unique $changed]
}
