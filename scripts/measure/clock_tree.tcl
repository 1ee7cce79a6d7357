# Clock tree figures

source [file join [file dirname [info script]] flat.tcl]

set insertion_limit 595.0
set partition_skew_limit 80.0
set block_skew_limit 100.0
set gate_limit 250.0
set gated_share_limit 90.0
set rx_insertion_limit 350.0
set rx_skew_limit 80.0
set capture_registers 136
set spine_registers 136

# Return {clock {path late_arrival}} for the rising edge at a pin, in ps
# from the clock's edge at its source.
proc arrivals { pin } {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
      continue
    }
    set edge [expr {$mark == "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if { ![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 1] } {
      dict set found $clock [list $path $time]
    }
  }
  $paths finish
  return $found
}

proc port_arrival { clock } {
  set times [arrivals [lindex [get_property [get_clocks $clock] sources] 0]]
  if { ![dict exists $times $clock] } {
    fail "no arrival of $clock at its source port"
  }
  return [lindex [dict get $times $clock] 1]
}

proc owner { name } {
  foreach partition $::partitions {
    if { [string first "$partition/" $name] == 0 } {
      return $partition
    }
  }
  return $::level
}

# Add a row to the table, and count a miss.
set rows {}
set misses {}
proc row { figure place value unit limit sense } {
  if { $sense == "max" } {
    set met [expr {$value <= $limit}]
  } else {
    set met [expr {$value >= $limit}]
  }
  lappend ::rows [format "%-22s %-44s %9.1f %-2s  %2s %6.1f  %s" $figure $place $value $unit \
    [expr {$sense == "max" ? "<=" : ">="}] $limit [expr {$met ? "ok" : "FAIL"}]]
  if { !$met } {
    lappend ::misses "$figure, $place: [format %.1f $value] $unit against $limit $unit"
  }
}

# time the clock network
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  fail "the time unit is not ps"
}
sta::worst_slack_cmd max
puts "clock_tree: $level, $corner corner, late arrivals from each clock's port"
if { [get_clocks -quiet core_clk] == "" } {
  fail "no clock core_clk in $sdc_file"
}
set core_port [port_arrival core_clk]

# find the regional gates
# Every clock-gating cell is a regional gate: one in each partition and
# the two flit-path gates at the top.
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  if { [llength $clock_pin] != 1 || [llength $output_pin] != 1 } {
    fail "gate $name has no single clock input and output"
  }
  dict set gates $name [list [owner $name] $clock_pin $output_pin]
}
set expected [expr {$level == "rtm_top" ? 6 : 1}]
if { [dict size $gates] != $expected } {
  fail "expected $expected regional gates, found [dict size $gates]: [dict keys $gates]"
}
foreach partition $partitions {
  set inside 0
  dict for {name gate} $gates {
    if { [lindex $gate 0] == $partition } {
      incr inside
    }
  }
  if { $inside != 1 } {
    fail "$partition holds $inside gates, not one"
  }
}
if { $level == "rtm_top" } {
  foreach side {tx rx} {
    if { [llength [lsearch -all [dict keys $gates] "*${side}_path*"]] != 1 } {
      fail "no single $side flit-path gate at the top among [dict keys $gates]"
    }
  }
}
set gate_outputs {}
dict for {name gate} $gates {
  dict set gate_outputs [lindex $gate 2] $name
}

# collect the registers of each clock
# RTM_SKEW_EXCLUDE leaves the registers whose clock pin matches its pattern
# out of the figures. The count against the netlist then fails, which is
# how that check is tried on a bad input.
set exclude ""
if { [info exists ::env(RTM_SKEW_EXCLUDE)] } {
  set exclude [string trim $::env(RTM_SKEW_EXCLUDE)]
}
set flops {}
set srams {}
set captures {}
set unclocked {}
set excluded 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set times [arrivals $pin]
  if { [dict size $times] == 0 } {
    lappend unclocked $name
    continue
  }
  dict for {clock entry} $times {
    lassign $entry path time
    if { $clock == "core_clk" } {
      if { $exclude != "" && [string match $exclude $name] } {
        incr excluded
        continue
      }
      set gated ""
      set spine 0
      set tap 0
      foreach point [$path pins] {
        set point_name [get_full_name $point]
        if { $gated == "" && [dict exists $gate_outputs $point] } {
          set gated [dict get $gate_outputs $point]
        }
        if { [string match *tx_spine_leaf_*/Y $point_name] } {
          set spine 1
        }
        if { $point_name == "clk_ungated/Y" } {
          set tap 1
        }
      }
      dict set flops $name [list [owner $name] [expr {$time - $core_port}] $gated $spine $tap]
    } elseif { [string match rx_fwd_clk* $clock] } {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set group [owner $name]
      if { $group != $::level } {
        set cell [string range $cell [string length $group/] end]
      }
      if { [string match u_capture.* $cell] } {
        dict lappend captures $group [list $name $clock $time]
      }
    }
  }
}

# collect the SRAM clock pins
# all_registers gives one clock pin of each macro, so both are taken from
# the cell.
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    lappend sram_pins $pin
    set times [arrivals $pin]
    if { [dict exists $times core_clk] } {
      set name [get_full_name $pin]
      dict set srams $name [list [owner $name] [expr {[lindex [dict get $times core_clk] 1] - $core_port}]]
    }
  }
}

if { $excluded > 0 } {
  puts "clock_tree: RTM_SKEW_EXCLUDE ($exclude) leaves out $excluded core_clk registers"
}
if { [dict size $flops] == 0 } {
  fail "no register is clocked by core_clk"
}
if { [llength $unclocked] > 0 } {
  puts "clock_tree: registers that no clock reaches: [lrange $unclocked 0 9]"
  fail "[llength $unclocked] registers are reached by no clock"
}
puts "clock_tree: [dict size $flops] core_clk registers, [dict size $srams] SRAM clock pins,\
  [dict size $gates] regional gates"

# count the netlist's core_clk registers
# The clock network marks every pin that a clock reaches under the mode's
# case analysis, without timing paths, so it counts apart from the
# arrivals above. all_registers -clock would not do, because it passes the
# receive clock muxes' scan inputs and takes every receive register.
set groups [concat $partitions [list $level]]
set netlist {}
set netlist_srams 0
set missing {}
foreach group $groups {
  dict set netlist $group 0
}
proc core_clocked { pin } {
  return [expr {"core_clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]}]
}
foreach pin $sram_pins {
  if { [core_clocked $pin] } {
    incr netlist_srams
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
       || ![core_clocked $pin] } {
    continue
  }
  set name [get_full_name $pin]
  dict incr netlist [owner $name]
  if { ![dict exists $flops $name] } {
    lappend missing $name
  }
}
set netlist_total [tcl::mathop::+ {*}[dict values $netlist]]
puts "clock_tree: the netlist holds $netlist_total core_clk registers ([join [lmap group $groups \
  { format "%s %d" $group [dict get $netlist $group] }] {, }]) and $netlist_srams SRAM clock pins"

# Return a group's core_clk registers as {time name} pairs sorted by time.
proc group_flops { group { kind "" } } {
  set found {}
  dict for {name flop} $::flops {
    lassign $flop owner time gated spine tap
    if { $group != "" && $owner != $group } {
      continue
    }
    switch $kind {
      spine { if { !$spine } continue }
      tree { if { $spine || $gated == "" } continue }
      ungated { if { $gated != "" } continue }
      tap { if { !$tap } continue }
      tx_path { if { ![string match *tx_path* $gated] } continue }
      rx_path { if { ![string match *rx_path* $gated] } continue }
      clock_control { if { ![string match u_clock_ctrl.* $name] } continue }
      synchronizer { if { ![regexp {_sync\.stage\\?\[} $name] } continue }
    }
    lappend found [list $time $name]
  }
  return [lsort -real -index 0 $found]
}

# check the counts and groups
# A group that the script does not find is a failure, so a tree that
# moves out from under a gate or a renamed spine cannot shrink the figures.
set count_errors {}
foreach group $groups {
  set counted [llength [group_flops $group]]
  if { $counted != [dict get $netlist $group] } {
    lappend count_errors "$group: $counted core_clk registers measured, the netlist holds [dict get $netlist $group]"
  }
  if { $group != "rtm_top" } {
    set kinds {tree spine ungated synchronizer}
  } else {
    set kinds {tx_path rx_path tap clock_control synchronizer}
  }
  set tally {}
  foreach kind $kinds {
    set count [llength [group_flops $group $kind]]
    lappend tally "$kind $count"
    if { $count == 0 } {
      lappend count_errors "$group: no core_clk register in the $kind group"
    }
  }
  if { $group != "rtm_top" && [llength [group_flops $group spine]] != $spine_registers } {
    lappend count_errors "$group: [llength [group_flops $group spine]] launch spine registers, not $spine_registers"
  }
  if { $group == "rtm_top" } {
    set sorted [expr {[llength [group_flops $group tx_path]] + [llength [group_flops $group rx_path]] \
      + [llength [group_flops $group tap]]}]
    lappend tally "elsewhere [expr {$counted - $sorted}]"
  }
  puts "clock_tree: $group: $counted registers, [join $tally {, }]"
}
set counted [dict size $flops]
if { $counted != $netlist_total } {
  lappend count_errors "$counted core_clk registers measured, the netlist holds $netlist_total"
}
if { [llength $missing] > 0 } {
  puts "clock_tree: in the netlist but not measured: [lrange $missing 0 4][expr {[llength $missing] > 5 ? " ..." : ""}]"
}
if { [dict size $srams] != $netlist_srams } {
  lappend count_errors "[dict size $srams] SRAM clock pins measured, the netlist holds $netlist_srams"
}

# summarize core_clk insertion and skew over every register
set extremes {}
proc extreme { label registers spine } {
  set early [lindex $registers 0]
  set late [lindex $registers end]
  lappend ::extremes [format "%-24s %9d %6s %9.1f %9.1f %7.1f  %s  %s" $label [llength $registers] $spine \
    [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] \
    [lindex $early 1] [lindex $late 1]]
}
foreach group $groups {
  set registers [group_flops $group]
  if { [llength $registers] == 0 } {
    fail "no core_clk register in $group"
  }
  set spine [llength [group_flops $group spine]]
  set early [lindex $registers 0 0]
  set late [lindex $registers end 0]
  if { $early <= 0.0 } {
    fail "core_clk reaches a register of $group in [format %.1f $early] ps, so the tree is ideal or unbuilt"
  }
  if { $group == "rtm_top" } {
    extreme "rtm_top own" $registers $spine
    row "core_clk insertion" "rtm_top own, [llength $registers] registers" $late ps $insertion_limit max
  } else {
    extreme $group $registers $spine
    row "core_clk insertion" "$group, [llength $registers] registers" $late ps $insertion_limit max
    row "core_clk skew" "$group, [llength $registers] with $spine spine" [expr {$late - $early}] ps \
      $partition_skew_limit max
  }
}
set registers [group_flops ""]
set spine [llength [group_flops "" spine]]
set whole "$level, [llength $registers] registers"
if { $level == "rtm_top" } {
  extreme block $registers $spine
  set whole "block, [llength $registers] registers"
  row "core_clk skew" "block, [llength $registers] with $spine spine" \
    [expr {[lindex $registers end 0] - [lindex $registers 0 0]}] ps $block_skew_limit max
}

# The SRAM clock pins are core_clk sinks but not registers of the design,
# so they are shown apart and judged by no skew limit.
if { [dict size $srams] > 0 } {
  set pins [lsort -real -index 0 [lmap {name sram} $srams { list [lindex $sram 1] $name }]]
  extreme "SRAM clock pins" $pins -
}

# check arrival at each gate
foreach name [lsort [dict keys $gates]] {
  set clock_pin [lindex [dict get $gates $name] 1]
  set times [arrivals $clock_pin]
  if { ![dict exists $times core_clk] } {
    fail "core_clk does not reach gate $name"
  }
  row "gate arrival" $name [expr {[lindex [dict get $times core_clk] 1] - $core_port}] ps $gate_limit max
}

# count the gated share
set gated 0
dict for {name flop} $flops {
  if { [lindex $flop 2] != "" } {
    incr gated
  }
}
set share [expr {100.0 * $gated / [dict size $flops]}]
row "gated share" "$whole, $gated gated" $share % $gated_share_limit min

# summarize the capture registers
set capture_groups [expr {$level == "rtm_top" ? $partitions : [list $level]}]
foreach group $capture_groups {
  if { ![dict exists $captures $group] } {
    fail "no rx_fwd_clk capture register in $group"
  }
  set registers [dict get $captures $group]
  if { [llength $registers] != $capture_registers } {
    fail "$group has [llength $registers] capture registers on rx_fwd_clk, not $capture_registers"
  }
  set clocks [lsort -unique [lmap register $registers { lindex $register 1 }]]
  if { [llength $clocks] != 1 } {
    fail "capture registers of $group are clocked by $clocks"
  }
  set source [port_arrival $clocks]
  set times [lmap register $registers { expr {[lindex $register 2] - $source} }]
  set late [tcl::mathfunc::max {*}$times]
  row "$clocks insertion" "$group capture" $late ps $rx_insertion_limit max
  row "$clocks skew" "$group capture" [expr {$late - [tcl::mathfunc::min {*}$times]}] ps $rx_skew_limit max
}

# print the table
puts ""
puts "Clock tree, $corner corner ($level[expr {$level == "rtm_top" ? " with its partitions, flat" : " alone"}])"
puts [format "%-22s %-44s %12s  %9s  %s" figure where measured limit result]
foreach line $rows {
  puts $line
}
puts ""
puts "core_clk arrivals, $corner corner, ps from the core_clk port"
puts [format "%-24s %9s %6s %9s %9s %7s  %s" group registers spine earliest latest spread \
  "earliest and latest register"]
foreach line $extremes {
  puts $line
}
puts ""
foreach miss $misses {
  puts "FAIL: $corner: $miss"
}
foreach error $count_errors {
  puts "FAIL: $corner: count: $error"
}
if { [llength $misses] > 0 || [llength $count_errors] > 0 } {
  puts "clock_tree: FAIL at the $corner corner, [llength $misses] figures out of limit,\
    [llength $count_errors] count errors"
  exit 1
}
puts "clock_tree: PASS at the $corner corner"
