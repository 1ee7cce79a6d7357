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
set notes {}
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
set flops {}
set captures {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  dict for {clock entry} [arrivals $pin] {
    lassign $entry path time
    if { $clock == "core_clk" } {
      set gated ""
      set spine 0
      foreach point [$path pins] {
        if { $gated == "" && [dict exists $gate_outputs $point] } {
          set gated [dict get $gate_outputs $point]
        }
        if { [string match *tx_spine_leaf_*/Y [get_full_name $point]] } {
          set spine 1
        }
      }
      dict set flops $name [list [owner $name] [expr {$time - $core_port}] $gated $spine]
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
if { [dict size $flops] == 0 } {
  fail "no register is clocked by core_clk"
}
puts "clock_tree: [dict size $flops] core_clk flip-flops, [dict size $gates] regional gates"

# summarize core_clk insertion and skew
set groups [concat $partitions [list $level]]
# The stitch TX launch registers hang on a spine one buffer below the
# gate, ahead of the tree by design, so skew is judged on the tree's
# registers and on the spine's apart.
set all_times {}
foreach group $groups {
  set times {}
  set spine_times {}
  dict for {name flop} $flops {
    if { [lindex $flop 0] == $group } {
      if { [lindex $flop 3] } {
        lappend spine_times [lindex $flop 1]
      } else {
        lappend times [lindex $flop 1]
      }
    }
  }
  if { [llength $spine_times] > 0 } {
    set spine_late [tcl::mathfunc::max {*}$spine_times]
    set spine_early [tcl::mathfunc::min {*}$spine_times]
    row "core_clk skew" "$group spine, [llength $spine_times] flops" [expr {$spine_late - $spine_early}] ps \
      $partition_skew_limit max
    lappend ::notes [format "%s: launch spine at %.1f to %.1f ps, judged apart from the tree" \
      $group $spine_early $spine_late]
  }
  if { [llength $times] == 0 } {
    fail "no core_clk flip-flop in $group"
  }
  set all_times [concat $all_times $times]
  set late [tcl::mathfunc::max {*}$times]
  set early [tcl::mathfunc::min {*}$times]
  if { $early <= 0.0 } {
    fail "core_clk reaches a flip-flop of $group in [format %.1f $early] ps, so the tree is ideal or unbuilt"
  }
  if { $group == "rtm_top" } {
    row "core_clk insertion" "rtm_top own, [llength $times] flops" $late ps $insertion_limit max
  } else {
    row "core_clk insertion" "$group, [llength $times] flops" $late ps $insertion_limit max
    row "core_clk skew" "$group, [llength $times] flops" [expr {$late - $early}] ps \
      $partition_skew_limit max
  }
}
if { $level == "rtm_top" } {
  set whole "block, [llength $all_times] flops"
  set block_skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
  row "core_clk skew" $whole $block_skew ps $block_skew_limit max
} else {
  set whole "rtm_channel, [llength $all_times] flops"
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
foreach note $notes {
  puts "note: $note"
}
foreach miss $misses {
  puts "FAIL: $corner: $miss"
}
if { [llength $misses] > 0 } {
  puts "clock_tree: FAIL at the $corner corner, [llength $misses] figures out of limit"
  exit 1
}
puts "clock_tree: PASS at the $corner corner"
