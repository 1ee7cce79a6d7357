# Split long clock leaves of the routed top
#
# The tree builder clusters registers by their number, and a few of the
# top's leaf nets run along the strip: on the release run the leaf that
# clocks the CRC stage's payload registers spanned 190 um (x 30 to 219 um)
# with 26 registers, and its far registers read 124.7 ps of clock slew at
# TT against 60. A leaf whose registers spread over more than
# RTM_CLOCK_SPLIT_UM in x or y is cut into runs of about that length along
# its longer side; the run nearest the leaf's buffer keeps it, and each
# other run gets a copy of that buffer, fed from the same parent net and
# placed at the run's centre. Each register then stays at the same tree
# depth, behind a buffer of the same size, so its insertion changes only by
# the shorter wire. A dummy load of the tree builder goes with its run.
# The legalizer places the copies with the repair's cells, and the changed
# nets are routed with them.
#
# A leaf may also feed a buffer that the flow's repair put on the clock
# net, and such a buffer goes with its run like a register. In run e1 the
# nine register clock pins over 60 ps of slew at TT (up to 84.8 ps) sat on
# two such nets: leaf 23's buffer at x 379 um clocked registers at x 312 to
# 335 um and a repair buffer beside itself, and that repair buffer
# (BUFx6f) clocked three registers at x 401 to 412 um and a second repair
# buffer 117 um away at x 497 um. On such a net the nearest run with a
# repeater keeps the buffer and the registers' runs get the copies. Nets
# that clock no register, the upper tree's, are left as built.
#
# rtm_split_clock_leaves returns the nets whose wires must be routed again.
proc rtm_split_clock_leaves { limit_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set changed_nets {}
  set copies 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver NULL
    set loads {}
    set leaf 1
    set registers 0
    foreach iterm [$net getITerms] {
      # a register's clock pin is no signal pin to odb: go by direction
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      } elseif { [$iterm getIoType] == "INPUT" } {
        # flip-flops, the tree builder's dummy loads (clkload*), and
        # buffers or inverters on a net that also clocks registers, only:
        # a leaf with a clock gate, a latch or a macro on it is left as built
        set master [[$iterm getInst] getMaster]
        set register [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] == "CLK"}]
        set repeater [expr {[regexp {^(BUF|INV)} [$master getName]] && [[$iterm getMTerm] getName] == "A"}]
        if { !$register && !$repeater && ![string match clkload* [[$iterm getInst] getName]] } {
          set leaf 0
          break
        }
        incr registers $register
        lappend loads $iterm
      }
    }
    if { !$leaf || $registers == 0 || $driver == "NULL" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set buffer [$driver getInst]
    # a held buffer (the partition's TX spine) keeps its loads
    if { ![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch] || [$net isDoNotTouch] } {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if { $parent == "NULL" } {
      continue
    }
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { $x_span <= $limit && $y_span <= $limit } {
      continue
    }
    # runs along the longer side
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set span [expr {max($x_span, $y_span)}]
    set count [expr {int(ceil(double($span) / $limit))}]
    set low [tcl::mathfunc::min {*}[expr {$axis == 0 ? $xs : $ys}]]
    set step [expr {double($span) / $count}]
    set runs {}
    foreach point [lsort -integer -index $axis $points] {
      set index [expr {min($count - 1, int(([lindex $point $axis] - $low) / $step))}]
      dict lappend runs $index $point
    }
    # the run nearest the buffer keeps it, or, where the net feeds
    # repeaters, the nearest run with a repeater, so that the registers get
    # the copies and no repeater gains a stage
    lassign [$buffer getLocation] bx by
    set buffer_pos [expr {$axis == 0 ? $bx : $by}]
    set keep -1
    set best {}
    set keep_repeater 0
    dict for {index run} $runs {
      set centre [expr {([lindex [lindex $run 0] $axis] + [lindex [lindex $run end] $axis]) / 2.0}]
      set distance [expr {abs($centre - $buffer_pos)}]
      set repeater 0
      foreach point $run {
        if { [regexp {^(BUF|INV)} [[[[lindex $point 2] getInst] getMaster] getName]] \
          && ![string match clkload* [[[lindex $point 2] getInst] getName]] } {
          set repeater 1
        }
      }
      if { $best == {} || ($repeater && !$keep_repeater) \
        || ($repeater == $keep_repeater && $distance < $best) } {
        set best $distance
        set keep $index
        set keep_repeater $repeater
      }
    }
    dict for {index run} $runs {
      if { $index == $keep } {
        continue
      }
      incr copies
      set name "[$buffer getName]_split$index"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      set sx 0
      set sy 0
      foreach point $run {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $copy_net
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set cx [expr {$sx / [llength $run]}]
      set cy [expr {$sy / [llength $run]}]
      $copy setOrient R0
      $copy setLocation [expr {$cx - [[$copy getMaster] getWidth] / 2}] $cy
      $copy setPlacementStatus PLACED
      dict set changed_nets [$copy_net getName] $copy_net
      puts [format "clock split: %s, %d of %d loads to %s at (%.1f, %.1f) um" [$net getName] \
        [llength $run] [llength $loads] $name [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$parent getName] $parent
  }
  puts "clock split: $copies buffer copies"
  return [dict values $changed_nets]
}

# Space the repair buffers of a long clock wire evenly
#
# The flow's repair puts buffers (wire*, max_length*) on a clock wire that
# is too long, and may leave them unevenly spaced. In runs e2 and e3 the two
# register clock pins over 60 ps of slew at TT (70.9 and 65.6 ps) sat on
# such a chain: leaf 23's buffer at x 379 um fed max_length11081 (BUFx6f,
# x 380 um) beside itself, which drove 117 um of wire to wire11080
# (BUFx12f, x 497 um), which drove 109 um to a lock-up latch at x 606 um and
# a register at x 574 um. The leaf split above leaves that net alone (its
# loads are 31 um apart, and one is a latch). Here each chain of repair
# buffers on a clock net, where each buffer but the last feeds only the
# next one, is laid out again: the buffers go at equal steps on the line
# from the chain's source pin to its farthest clock pin, and each takes the
# chain's largest size, so the same number of stages drives the shortest
# longest wire that they can. A chain is changed only where its longest
# wire is over limit_um and the new step is at least a tenth shorter, or
# where the new step would still be over limit_um. Such a chain gets copies
# of its last buffer at its end until the steps are within limit_um: in run
# t14 a lone repair buffer (wire13110, BUFx12f, x 497 um) 117 um from its
# source drove 110 um to the same lock-up latch at x 606 um, which read
# 115.6 ps of clock slew at TT.
# Buffers of the tree builder (clkbuf_*), of the trunk (clk_*) and of the
# split above (*_split*) are no repair buffers.
#
# rtm_space_clock_repeaters returns the nets whose wires must be routed
# again.
proc rtm_repair_buffer { inst } {
  set name [$inst getName]
  return [expr {[regexp {^BUFx} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
    && [$inst getPlacementStatus] == "PLACED" && ![string match clkbuf_* $name] && ![string match clk_* $name] && ![string match *_split* $name]}]
}

proc rtm_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc rtm_space_clock_repeaters { limit_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set changed_nets {}
  set chains 0
  set order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [rtm_net_driver $net]
    if { $driver == "NULL" || ![rtm_repair_buffer [$driver getInst]] } {
      continue
    }
    # the last buffer of a chain clocks registers or latches
    set pins {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getName] == "CLK" } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    # walk up while the input net has one load and a repair buffer drives it
    set chain [list [$driver getInst]]
    set nets [list $net]
    while { 1 } {
      set input [[[lindex $chain 0] findITerm A] getNet]
      if { $input == "NULL" } {
        break
      }
      set source [rtm_net_driver $input]
      if { $source == "NULL" } {
        break
      }
      set nets [linsert $nets 0 $input]
      if { [llength [$input getITerms]] == 2 && [llength [$input getBTerms]] == 0 \
        && [rtm_repair_buffer [$source getInst]] } {
        set chain [linsert $chain 0 [$source getInst]]
      } else {
        break
      }
    }
    if { $source == "NULL" } {
      continue
    }
    lassign [$source getAvgXY] ok sx sy
    # the farthest clock pin from the source ends the line
    set far -1
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if { $distance > $far } {
        set far $distance
        set ex $x
        set ey $y
      }
    }
    # the longest wire now: source to the first buffer, buffer to buffer,
    # and the last buffer to its farthest clock pin
    set longest 0
    set px $sx
    set py $sy
    foreach inst $chain {
      lassign [[$inst findITerm A] getAvgXY] ok x y
      set longest [expr {max($longest, abs($x - $px) + abs($y - $py))}]
      lassign [[$inst findITerm Y] getAvgXY] ok px py
    }
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok x y
      set longest [expr {max($longest, abs($x - $px) + abs($y - $py))}]
    }
    set count [llength $chain]
    set step [expr {double($far) / ($count + 1)}]
    if { $longest <= $limit || ($step > 0.9 * $longest && $step <= $limit) } {
      continue
    }
    incr chains
    # add repeaters at the chain's end until the steps are within the limit
    set added 0
    set last [lindex $chain end]
    while { $step > $limit } {
      set name "[$last getName]_spaced$added"
      set repeater [odb::dbInst_create $block [$last getMaster] $name]
      set repeater_net [odb::dbNet_create $block "${name}_net"]
      $repeater_net setSigType CLOCK
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $repeater_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      $repeater setOrient R0
      lappend chain $repeater
      lappend nets $repeater_net
      set net $repeater_net
      incr added
      incr count
      set step [expr {double($far) / ($count + 1)}]
    }
    if { $added > 0 } {
      puts [format "clock repeaters: %d repeaters added before %d clock pins %.1f um from the source" \
        $added [llength $pins] [ord::dbu_to_microns [expr {round($far)}]]]
    }
    # the chain's largest size, in the flavour of each buffer
    set top 0
    foreach inst $chain {
      regexp {^(BUFx[0-9]+f?)_} [[$inst getMaster] getName] -> size
      set top [expr {max($top, [lsearch -exact $order $size])}]
    }
    set k 0
    foreach inst $chain {
      incr k
      set old [[$inst getMaster] getName]
      regexp {^(BUFx[0-9]+f?)(_.*)$} $old -> size suffix
      set target "[lindex $order $top]$suffix"
      if { $target != $old } {
        replace_cell [get_cells [$inst getName]] $target
      }
      set x [expr {round($sx + ($ex - $sx) * double($k) / ($count + 1))}]
      set y [expr {round($sy + ($ey - $sy) * double($k) / ($count + 1))}]
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "clock repeaters: %s %s -> %s at (%.1f, %.1f) um" [$inst getName] $old $target \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts [format "clock repeaters: chain of %d to %s, longest wire %.1f um, now steps of %.1f um" \
      $count [$net getName] [ord::dbu_to_microns $longest] [ord::dbu_to_microns [expr {round($step)}]]]
    foreach changed $nets {
      dict set changed_nets [$changed getName] $changed
    }
  }
  puts "clock repeaters: $chains chains spaced again"
  return [dict values $changed_nets]
}

# Split upper clock nets that end in a long loaded wire
#
# The tree builder clusters leaf buffers by their number too, and one
# upper net of the top can carry many BUFx24 inputs at the end of a long
# wire. On run m8's routed top, clkbuf_2_0__f of the ungated tree drove
# 13 leaf buffers over up to 132 um, and its farthest loads saw 112 to
# 120 ps of wire delay at SS, so their registers ended at 437 to 478 ps,
# the block's latest. An upper net (a tree buffer that drives only tree
# buffers) whose wire delay to a load exceeds limit_ps is cut into runs of
# about limit_um along its longer side, as the leaf split does: each run
# gets a copy of the net's buffer, fed from the same parent net and placed
# at the run's centre, and the run nearest the buffer keeps it, moved to
# that run's centre. The long wire then moves up to the parent net, where
# it carries one buffer input. On placement estimates of m8's top the
# split took clkbuf_2_0__f's registers from 405 to 476 ps to 374 to
# 391 ps. In run t9u it cut two nets, the lift then took 3 subtrees
# instead of 14, and the top's registers ended at 411.8 ps at SS instead of
# 441.9 ps before the ECO. The loads keep their depth, so only wire delay
# changes.
#
# rtm_split_upper_clock_nets returns the nets whose wires must be routed
# again.
proc rtm_split_upper_clock_nets { limit_ps limit_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set changed_nets {}
  set copies 0

  # choose every net on the tree as built, then edit
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [rtm_net_driver $net]
    if { $driver == "NULL" || ![rtm_tree_buffer [$driver getInst]] } {
      continue
    }
    set loads {}
    set upper 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      if { ![rtm_tree_buffer [$iterm getInst]] || [[$iterm getMTerm] getName] != "A" } {
        set upper 0
        break
      }
      lappend loads $iterm
    }
    if { !$upper || [llength $loads] < 2 } {
      continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    if { $parent == "NULL" } {
      continue
    }
    set source [rtm_pin_arrival $buffer Y]
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [rtm_pin_arrival [$iterm getInst] A] - $source)}]
    }
    if { $worst > $limit_ps } {
      lappend candidates [list $net $buffer $parent $loads $worst]
    }
  }

  foreach candidate $candidates {
    lassign $candidate net buffer parent loads worst
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set span [expr {max($x_span, $y_span)}]
    set count [expr {max(2, int(ceil(double($span) / $limit)))}]
    set low [tcl::mathfunc::min {*}[expr {$axis == 0 ? $xs : $ys}]]
    set step [expr {double($span) / $count + 1}]
    set runs {}
    foreach point [lsort -integer -index $axis $points] {
      set index [expr {min($count - 1, int(([lindex $point $axis] - $low) / $step))}]
      dict lappend runs $index $point
    }

    # the run nearest the buffer keeps it
    lassign [$buffer getLocation] bx by
    set buffer_pos [expr {$axis == 0 ? $bx : $by}]
    set keep -1
    set best {}
    dict for {index run} $runs {
      set centre [expr {([lindex [lindex $run 0] $axis] + [lindex [lindex $run end] $axis]) / 2.0}]
      set distance [expr {abs($centre - $buffer_pos)}]
      if { $best == {} || $distance < $best } {
        set best $distance
        set keep $index
      }
    }

    dict for {index run} $runs {
      set sx 0
      set sy 0
      foreach point $run {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set cx [expr {$sx / [llength $run]}]
      set cy [expr {$sy / [llength $run]}]
      if { $index == $keep } {
        set target $buffer
      } else {
        incr copies
        set target [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_upper$index"]
        set copy_net [odb::dbNet_create $block "[$target getName]_net"]
        $copy_net setSigType CLOCK
        [$target findITerm A] connect $parent
        [$target findITerm Y] connect $copy_net
        foreach point $run {
          [lindex $point 2] disconnect
          [lindex $point 2] connect $copy_net
        }
        $target setOrient R0
        dict set changed_nets [$copy_net getName] $copy_net
      }
      $target setLocation [expr {$cx - [[$target getMaster] getWidth] / 2}] $cy
      $target setPlacementStatus PLACED
      puts [format "clock upper split: %s (%.1f ps to its farthest load), %d of %d loads on %s at (%.1f, %.1f) um" \
        [$net getName] $worst [llength $run] [llength $loads] [$target getName] \
        [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$parent getName] $parent
  }
  puts "clock upper split: [llength $candidates] nets, $copies buffer copies"
  return [dict values $changed_nets]
}

# Lift the latest clock subtrees of the top one level
#
# The block's core_clk skew counts the partitions' registers with the
# top's own. At SS the earliest registers of the block are the
# partitions' launch spines (319.0 ps from the core_clk port in run e3),
# while the tree builder balances each of the top's trees on its own: in
# run e3, leaves of the ungated and receive-path trees clocked registers
# up to 442.1 ps (leaf 30 of the ungated tree), beside the repair chain
# that the step above spaces, and most of the late leaves hung under a few
# buffers (clkbuf_2_0__f of the ungated tree, clkbuf_4_6__f and
# clkbuf_4_8__f of the receive path), so the block read 140.4 ps of skew
# against 100. Going down each tree from its top, the first tree buffer
# (clkbuf_*) whose registers end later than latest_ps is fed from the net
# above its parent buffer instead, which takes the parent's stage out of
# the path of every register below it (25 to 33 ps at SS), as long as its
# earliest register then stays at earliest_ps or later; otherwise its
# children are tried. A buffer whose parent drives it alone is a repeater
# on a long wire and is not lifted past it. Times are the session's latest
# arrivals from the clock's edge (the slowest corner's); make
# measure-clocks counts from the core_clk port, 1.5 ps later at SS. Below a
# lifted buffer the search goes on with its registers that much earlier,
# and a child that still ends too late is lifted past it as well: in run e5
# (which lifted only the first buffer of a branch) u_training's
# fifo_flag_seen[3] still ended at 434.8 ps under a lifted buffer.
#
# The stage is counted as the parent's cell delay, which leaves out the
# parent's output wire. Under clkbuf_2_0__f of the ungated tree that wire
# is long: in run m7 the lift counted 23.3 ps for leaves 0 and 11, which
# were to keep their registers at about 385 to 394 ps and came to 313.5 to
# 322.6 ps at SS, below the partitions' spines. Counted from the parent's
# input to the lifted buffer's input instead, the search on m6's routed
# top rejects every leaf under that buffer and leaves nine of them at 419
# to 451 ps, so the cell-delay count stays until that wire is rebuffered.
#
# rtm_lift_late_subtrees returns the nets whose wires must be routed again.
proc rtm_tree_buffer { inst } {
  return [expr {[regexp {^BUFx} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
    && [string match clkbuf_* [$inst getName]]}]
}

proc rtm_pin_arrival { inst pin } {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if { [llength $found] != 1 } {
    utl::error FLW 9521 "clock lift: no single pin [$inst getName]/$pin in the timing graph"
  }
  set time [get_property $found arrival_max_rise]
  if { ![string is double -strict $time] } {
    utl::error FLW 9522 "clock lift: no arrival at [$inst getName]/$pin ($time)"
  }
  return $time
}

# earliest and latest register arrival below a tree buffer: {early late}
proc rtm_subtree_range { inst } {
  if { [dict exists $::rtm_ranges [$inst getName]] } {
    return [dict get $::rtm_ranges [$inst getName]]
  }
  set early 1e9
  set late -1e9
  set net [[$inst findITerm Y] getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "CLK" } {
        set time [rtm_pin_arrival $load CLK]
        set early [expr {min($early, $time)}]
        set late [expr {max($late, $time)}]
      } elseif { [regexp {^BUFx} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
        lassign [rtm_subtree_range $load] low high
        set early [expr {min($early, $low)}]
        set late [expr {max($late, $high)}]
      }
    }
  }
  dict set ::rtm_ranges [$inst getName] [list $early $late]
  return [list $early $late]
}

proc rtm_tree_children { inst } {
  set children {}
  set net [[$inst findITerm Y] getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" && [rtm_tree_buffer [$iterm getInst]] \
        && [[$iterm getMTerm] getName] == "A" } {
        lappend children [$iterm getInst]
      }
    }
  }
  return $children
}

proc rtm_lift_visit { inst latest_ps earliest_ps offset } {
  lassign [rtm_subtree_range $inst] early late
  set early [expr {$early - $offset}]
  set late [expr {$late - $offset}]
  if { $late <= $latest_ps } {
    return
  }
  set parent_net [[$inst findITerm A] getNet]
  set parent [rtm_net_driver $parent_net]
  if { $parent != "NULL" && [rtm_tree_buffer [$parent getInst]] \
    && [llength [$parent_net getITerms]] > 2 && [llength [$parent_net getBTerms]] == 0 } {
    set parent [$parent getInst]
    set stage [expr {[rtm_pin_arrival $parent Y] - [rtm_pin_arrival $parent A]}]
    if { [[$parent findITerm A] getNet] != "NULL" && $early - $stage >= $earliest_ps } {
      lappend ::rtm_lifts [list $inst $parent $early $late $stage]
      # the whole subtree comes earlier by the stage; a child that still
      # ends too late is lifted past this buffer too
      set offset [expr {$offset + $stage}]
      foreach child [rtm_tree_children $inst] {
        rtm_lift_visit $child $latest_ps $earliest_ps $offset
      }
      return
    }
  }
  set children [rtm_tree_children $inst]
  if { [llength $children] == 0 } {
    puts [format "clock lift: %s left, its registers at %.1f to %.1f ps" [$inst getName] $early $late]
  }
  foreach child $children {
    rtm_lift_visit $child $latest_ps $earliest_ps $offset
  }
}

proc rtm_lift_late_subtrees { latest_ps earliest_ps } {
  set block [ord::get_db_block]
  set ::rtm_ranges {}
  set ::rtm_lifts {}
  # the tops of the trees: tree buffers that no tree buffer drives; every
  # lift is chosen on the tree as built, and the edits follow
  foreach inst [$block getInsts] {
    if { ![rtm_tree_buffer $inst] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [expr {$input == "NULL" ? "NULL" : [rtm_net_driver $input]}]
    if { $driver == "NULL" || ![rtm_tree_buffer [$driver getInst]] } {
      rtm_lift_visit $inst $latest_ps $earliest_ps 0.0
    }
  }
  set changed_nets {}
  # top-down, so that a lifted buffer's input net is already the one
  # that its lifted child moves to
  foreach lift $::rtm_lifts {
    lassign $lift inst parent early late stage
    set input [$inst findITerm A]
    set parent_net [$input getNet]
    set above [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $above
    dict set changed_nets [$parent_net getName] $parent_net
    dict set changed_nets [$above getName] $above
    puts [format "clock lift: %s from %s to %s, registers at %.1f to %.1f ps, less about %.1f ps" \
      [$inst getName] [$parent_net getName] [$above getName] $early $late $stage]
  }
  puts "clock lift: [llength $::rtm_lifts] subtrees lifted"
  return [dict values $changed_nets]
}
