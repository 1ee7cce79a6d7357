# Scan chain stitching

set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
if { $level ni {rtm_channel rtm_top} } {
  utl::error FLW 9111 "scan stitch: no chain plan for block $level"
}
puts "scan stitch: $level"

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc centre_of_box { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of { inst } {
  return [centre_of_box [$inst getBBox]]
}

# Add a buffer at a port, inside the core. Port buffering runs before
# global placement in this flow, so the scan ports get theirs here: without
# it the last flop of a chain would drive the scan_out load on its
# functional net.
proc add_port_buffer { master name port } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [centre_of_box [$port getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the port behind a net through buffers and inverters, with the
# number of inversions, or an empty list.
proc port_behind { net } {
  set inversions 0
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return {}
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [regexp {^(INV|CKINV)} $master_name] } {
      incr inversions
    } elseif { ![regexp {^(BUF|HB)} $master_name] } {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# Trace a clock net back to its root port. The tree is named by the path
# from the port through root muxes and clock gates, root first, with a
# leading ~ for an inverted clock. Each rtm_clock_mux is an AO22 whose
# functional side is the AND term selected by an inverted scan_mode.
proc trace_clock { net } {
  set path {}
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return -code error "clock pin or cell input unconnected"
    }
    set root ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set root [$bterm getName]
      }
    }
    if { $root != "" } {
      set name [join [concat [list $root] [lreverse $path]] " > "]
      if { $inversions % 2 } {
        set name "~$name"
      }
      return $name
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return -code error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master_name] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master_name] } {
      lappend path [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match AO22x* $master_name] } {
      set clock_net ""
      foreach side {A B} {
        set select [port_behind [[$inst findITerm ${side}2] getNet]]
        if { [lindex $select 0] == "scan_mode" && [lindex $select 1] % 2 == 1 } {
          set clock_net [[$inst findITerm ${side}1] getNet]
        }
      }
      if { $clock_net == "" } {
        return -code error "clock mux [$inst getName] has no side selected by !scan_mode"
      }
      lappend path [$inst getName]
      set net $clock_net
    } else {
      return -code error "clock passes [$inst getName] ($master_name)"
    }
  }
  return -code error "clock path deeper than 64 cells"
}

# find the chain ports
set scan_inputs [dict create]
set scan_outputs [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index] } {
    if { $direction == "in" } {
      dict set scan_inputs $index $bterm
    } else {
      dict set scan_outputs $index $bterm
    }
  }
}
if { [dict size $scan_inputs] == 0 } {
  utl::error FLW 9112 "scan stitch: no scan_in ports"
}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  if { ![dict exists $scan_outputs $index] } {
    utl::error FLW 9113 "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
}
foreach index [dict keys $scan_outputs] {
  if { ![dict exists $scan_inputs $index] } {
    utl::error FLW 9113 "scan stitch: scan_out\[$index\] has no scan_in\[$index\]"
  }
}
if { [$block findBTerm scan_en] == "NULL" } {
  utl::error FLW 9114 "scan stitch: port scan_en not found"
}

# Sort the chains into free ones, whose scan_out is still tied, and those
# that pass through a partition at the top. For a free chain keep the tie
# and the pin it drives, and find the net that scan_in reaches through any
# port buffers.
set free_chains {}
set partition_chains {}
foreach index [lsort -integer [dict keys $scan_outputs]] {
  set port [dict get $scan_outputs $index]
  set net [$port getNet]
  set load $port
  set tie ""
  set partition ""
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [regexp {^TIE(LO|HI)} [$master getName]] } {
      set tie $driver
      break
    }
    if { [$master isBlock] } {
      set partition $inst
      break
    }
    if { ![regexp {^(BUF|HB)} [$master getName]] } {
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  if { $partition != "" && $level == "rtm_top" && [[$partition getMaster] getName] == "rtm_channel" } {
    lappend partition_chains [list $index [$partition getName]]
    continue
  }
  if { $tie == "" } {
    utl::error FLW 9115 "scan stitch: scan_out\[$index\] is neither tied nor driven by a partition"
  }

  set net [[dict get $scan_inputs $index] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [dict get $scan_inputs $index] connect $net
  }
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if { [llength $loads] > 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
         || $output == "NULL" || [$output getNet] == "NULL" } {
      utl::error FLW 9116 "scan stitch: scan_in\[$index\] already drives [llength $loads] pins, first [$inst getName]"
    }
    set net [$output getNet]
  }
  lappend free_chains [dict create index $index head $net tie $tie load $load]
}
puts "scan stitch: [llength $free_chains] chains to stitch, [llength $partition_chains] through partitions"
if { [llength $free_chains] == 0 } {
  utl::error FLW 9117 "scan stitch: every scan_out is already driven"
}

# collect the scan flops and trace their clocks
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if { $lockup_master == "NULL" || $buffer_master == "NULL" } {
  utl::error FLW 9119 "scan stitch: master DLLx1_ASAP7_75t_R or BUFx2_ASAP7_75t_R not loaded"
}
set flops {}
set clock_trees [dict create]
set tree_of [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DLL|DHL|DFF)} $master_name] } {
    utl::error FLW 9120 "scan stitch: [$inst getName] is a $master_name without scan"
  }
  if { ![string match SDFH* $master_name] } {
    continue
  }
  set name [$inst getName]
  foreach pin {SI QN CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 9121 "scan stitch: $name has no $pin connection"
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_id [$clock_net getId]
  if { ![dict exists $clock_trees $net_id] } {
    if { [catch { trace_clock $clock_net } tree] } {
      utl::error FLW 9122 "scan stitch: clock of $name cannot be traced: $tree"
    }
    dict set clock_trees $net_id $tree
  }
  dict set tree_of $name [dict get $clock_trees $net_id]
  lappend flops $inst
}
if { [llength $flops] < [llength $free_chains] } {
  utl::error FLW 9123 "scan stitch: [llength $flops] scan flops for [llength $free_chains] chains"
}

# Group synchronizer stages. An rtm_sync keeps its stages in stage[k], and
# each synchronizer is kept whole and in stage order, so that the first
# stage feeds only the second and no chain ends on it.
set units [dict create]
set unit_flops [dict create]
foreach inst $flops {
  set name [$inst getName]
  if { [regexp {^(.*_sync)\.stage\\?\[([0-9]+)\\?\]} $name -> group stage] } {
    set key "sync $group"
    dict lappend unit_flops $key [list $stage $inst]
  } else {
    set key "flop $name"
    dict set unit_flops $key [list [list 0 $inst]]
  }
}
set sync_count 0
dict for {key members} $unit_flops {
  set members [lsort -integer -index 0 $members]
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 1]
  }
  if { [string match "sync *" $key] } {
    incr sync_count
    set trees [lsort -unique [lmap inst $insts { dict get $tree_of [$inst getName] }]]
    if { [llength $trees] != 1 || [llength $insts] < 2 || [lindex $members 0 0] != 0 } {
      utl::error FLW 9124 "scan stitch: synchronizer [string range $key 5 end] has stages\
        [lmap member $members { lindex $member 0 }] on trees $trees"
    }
  }
  set tree [dict get $tree_of [[lindex $insts 0] getName]]
  dict lappend units $tree [list [centre_of [lindex $insts 0]] [centre_of [lindex $insts end]] $insts]
}
set tree_names [lsort [dict keys $units]]
puts "scan stitch: [llength $flops] scan flops, $sync_count synchronizers, [llength $tree_names] clock trees"

# Sweep a tree in bands of the given width along one axis (0 for x).
proc sweep { tree_units along base band } {
  set across [expr {1 - $along}]
  set keyed {}
  foreach unit $tree_units {
    set point [lindex $unit 0]
    set strip [expr {int(([lindex $point $along] - $base) / $band)}]
    set offset [lindex $point $across]
    if { $strip % 2 } {
      set offset [expr {-$offset}]
    }
    lappend keyed [list $strip $offset $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc sweep_length { swept } {
  set length 0
  set previous [lindex $swept 0 1]
  foreach unit [lrange $swept 1 end] {
    incr length [distance $previous [lindex $unit 0]]
    set previous [lindex $unit 1]
  }
  return $length
}

# Sweep each tree in bands across its longer side. The band width that
# balances the sweeps against the zigzag in a band is tried with a few
# factors, since flops are not spread evenly. Each tree starts at the end
# nearer to where the last one ended, and the first starts near scan_in.
set first_port [dict get $scan_inputs [dict get [lindex $free_chains 0] index]]
set position [centre_of_box [$first_port getBBox]]
set order {}
foreach tree $tree_names {
  set tree_units [dict get $units $tree]
  set xs [lmap unit $tree_units { lindex $unit 0 0 }]
  set ys [lmap unit $tree_units { lindex $unit 0 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1)}]
  set along [expr {$width >= $height ? 0 : 1}]
  set base [expr {$along == 0 ? $x_min : $y_min}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $tree_units])}]
  set swept ""
  foreach factor {0.5 0.7 1.0 1.4 2.0} {
    set trial [sweep $tree_units $along $base [expr {max($band * $factor, 1.0)}]]
    set length [sweep_length $trial]
    if { $swept == "" || $length < $best_length } {
      set swept $trial
      set best_length $length
    }
  }
  if { [distance $position [lindex $swept end 1]] < [distance $position [lindex $swept 0 0]] } {
    set swept [lreverse $swept]
  }
  set position [lindex $swept end 1]
  foreach unit $swept {
    lappend order [list $tree [lindex $unit 2]]
  }
}

# Cut the order into chains of equal length, at whole units. In a
# partition each clock root (core_clk and rx_fwd_clk) gets half of the
# chains, so no chain crosses from one root to the other. The top's trees
# differ too much in size, so its order is cut as a whole.
set chain_count [llength $free_chains]
set groups {}
if { [$block getName] == "rtm_channel" } {
  foreach entry $order {
    dict lappend groups [lindex [lindex $entry 0] 0] $entry
  }
} else {
  dict set groups all $order
}
if { $chain_count % [dict size $groups] != 0 } {
  utl::error FLW 9126 "scan stitch: $chain_count chains do not divide among [dict size $groups] clock roots"
}
set group_chains [expr {$chain_count / [dict size $groups]}]
set chains {}
dict for {root entries} $groups {
  set group_flops 0
  foreach entry $entries {
    incr group_flops [llength [lindex $entry 1]]
  }
  set members {}
  set placed_flops 0
  set group_index 0
  foreach entry $entries {
    lassign $entry tree insts
    foreach inst $insts {
      lappend members [list $tree $inst]
    }
    incr placed_flops [llength $insts]
    set boundary [expr {round(double($group_index + 1) * $group_flops / $group_chains)}]
    if { $group_index < $group_chains - 1 && $placed_flops >= $boundary } {
      lappend chains $members
      set members {}
      incr group_index
    }
  }
  lappend chains $members
}
if { [llength $chains] != $chain_count } {
  utl::error FLW 9125 "scan stitch: cut [llength $chains] chains, expected $chain_count"
}

# Connect each chain from scan_in through SI and QN to scan_out. A lock-up
# latch goes between two trees, on the clock net of the flop before it and
# halfway to the next flop, and holds the bit for the half cycle of skew.
set lockups 0
set report_lines {}
set summary {}
foreach chain $chains free $free_chains {
  set index [dict get $free index]
  set source_net [dict get $free head]
  set port [dict get $scan_inputs $index]
  if { $source_net == [$port getNet] } {
    set buffer [add_port_buffer $buffer_master scan_in_buffer_$index $port]
    [$buffer findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block scan_in_buffer_${index}_y]
    [$buffer findITerm Y] connect $source_net
  }
  set chain_lockups 0
  set previous ""
  set previous_tree ""
  set step 0
  set wire_length 0
  set tree_counts [dict create]
  foreach member $chain {
    lassign $member tree inst
    if { $previous != "" && $tree != $previous_tree } {
      set name "scan_lockup_${index}_$chain_lockups"
      if { [$block findInst $name] != "NULL" } {
        utl::error FLW 9126 "scan stitch: instance $name exists already"
      }
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [centre_of $previous] x0 y0
      lassign [centre_of $inst] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      lappend report_lines [format "%-4d %-6s %-6s %-48s %s" $index - - "{$previous_tree} to {$tree}" $name]
      set source_net $latch_net
      incr lockups
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if { $previous != "" } {
      incr wire_length [distance [centre_of $previous] [centre_of $inst]]
    }
    lappend report_lines [format "%-4d %-6d %-6d %-48s %s" $index $step [expr {$step % 2}] $tree [$inst getName]]
    dict incr tree_counts $tree
    set previous $inst
    set previous_tree $tree
    incr step
  }
  if { [regexp {_sync\.stage\\?\[0\\?\]} [$previous getName]] } {
    utl::error FLW 9127 "scan stitch: chain $index ends on first stage [$previous getName]"
  }

  # drive scan_out through a buffer and remove the tie if unused
  set load [dict get $free load]
  set tie [dict get $free tie]
  set tie_net [$tie getNet]
  $load disconnect
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  if { [string match *dbBTerm* $load] } {
    set buffer [add_port_buffer $buffer_master scan_out_buffer_$index $load]
    [$buffer findITerm A] connect $source_net
    set output_name [$load getName]
    if { [$block findNet $output_name] != "NULL" } {
      set output_name scan_out_buffer_${index}_y
    }
    set output_net [odb::dbNet_create $block $output_name]
    $load connect $output_net
    [$buffer findITerm Y] connect $output_net
  } else {
    $load connect $source_net
  }
  lappend summary [list $index $step $wire_length $tree_counts]
}

# report the chains
if { [info exists ::env(RTM_SCAN_REPORT)] && $::env(RTM_SCAN_REPORT) != "" } {
  set report_file $::env(RTM_SCAN_REPORT)
} elseif { [info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)] } {
  set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
} else {
  set report_file scan_chains.rpt
}
set stream [open $report_file w]
puts $stream "# scan chains of $level"
puts $stream "# Parity 1 means the flop holds the inverse of the bit shifted in at scan_in,"
puts $stream "# because each SDFH gives QN = !SI. Lock-up latches have no position."
puts $stream [format "# %-2s %-6s %-6s %-48s %s" chain pos parity tree instance]
foreach line $report_lines {
  puts $stream $line
}
close $stream

# print the summary
set lengths {}
foreach entry $summary {
  lassign $entry index length wire_length tree_counts
  lappend lengths $length
  set parts {}
  dict for {tree count} $tree_counts {
    lappend parts "$count on {$tree}"
  }
  puts [format "scan stitch: chain %d, %d flops, %.0f um between flops: %s" $index $length \
    [ord::dbu_to_microns $wire_length] [join $parts ", "]]
}
foreach tree $tree_names {
  set count 0
  foreach unit [dict get $units $tree] {
    incr count [llength [lindex $unit 2]]
  }
  puts "scan stitch: tree {$tree}, $count flops"
}
foreach entry $partition_chains {
  puts "scan stitch: chain [lindex $entry 0] runs through [lindex $entry 1]"
}
puts "scan stitch: lengths $lengths, $lockups lock-up latches, report $report_file,\
  [format %.1f [expr {([clock milliseconds] - $stitch_start) / 1000.0}]] s"
