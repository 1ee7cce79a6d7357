# Delay line on the stitch RX inputs
#
# In shift mode one scan_clk edge launches a stitch TX register of one copy
# on its launch spine and captures a stitch RX register of the turned copy
# on its receive tree, which runs later (Bombazine-RTM specification,
# Stitch ports in shift mode). That capture missed hold in flat timing by
# 120.4 ps at SS and 91.9 ps at FF (run m6), while the functional window
# leaves the RX inputs about 380 ps of setup and 320 ps of hold margin at
# SS against rx_fwd_clk. With RTM_RX_DELAY_STAGES above 0, each RX input
# gets a chain of that many delay cells (RTM_RX_DELAY_CELL) between its
# port buffer and its capture register, placed at the register and
# legalized with the repair's cells. The chain is held against the repair
# steps, which would otherwise take it out as buffers on a path with
# slack. The line is off in make signoff (see config.mk for why).
#
# The hook runs after the tree is built and before the repair in
# flow/common/clock.tcl.

proc rtm_rx_delay_line { cell stages } {
  if { $stages == 0 } {
    puts "rx delay: off (RTM_RX_DELAY_STAGES is 0)"
    return
  }
  set block [ord::get_db_block]
  set master [rtm_master $cell]
  set lines 0
  foreach bterm [$block getBTerms] {
    if { ![string match {stitch_rx_data*} [$bterm getName]] } {
      continue
    }
    # port -> port buffer -> capture register, as the flow builds it
    set port_net [$bterm getNet]
    set buffer NULL
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "NULL" || [llength [$port_net getITerms]] != 1 \
      || ![string match BUF* [[$buffer getMaster] getName]] } {
      utl::error FLW 9331 "rx delay: [$bterm getName] does not drive a single port buffer"
    }
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    if { [llength $loads] != 1 || [[[$load getInst] getMaster] isSequential] == 0 } {
      utl::error FLW 9332 "rx delay: the port buffer of [$bterm getName] does not drive a single register"
    }
    set register [$load getInst]
    lassign [$register getLocation] x y
    set index [string map {[ _ ] {}} [$bterm getName]]
    set input $net
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set output [odb::dbNet_create $block rx_delay_${index}_${stage}_net]
      set inst [odb::dbInst_create $block $master rx_delay_${index}_${stage}]
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set input $output
    }
    $load disconnect
    $load connect $input
    incr lines
  }
  if { $lines == 0 } {
    utl::error FLW 9333 "rx delay: no stitch RX input found"
  }
  puts "rx delay: $lines stitch RX inputs, $stages x $cell each"
}

rtm_rx_delay_line $::env(RTM_RX_DELAY_CELL) $::env(RTM_RX_DELAY_STAGES)
