# Floorplan and scan check

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc pass { message } {
  puts "ok: $message"
}

proc microns { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc setting { name } {
  if { [info exists ::env($name)] } {
    return [string trim $::env($name)]
  }
  return ""
}

# load the design from a database or a DEF
set design $::env(RTM_CHECK_DESIGN)
if { ![file exists $design] } {
  puts "FAIL: design $design not found"
  exit 1
}
if { [file extension $design] == ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die dx]
set centre2 [expr {[$die xMin] + [$die xMax]}]
puts "check_floorplan: $level from $design"
puts "check_floorplan: die [microns [$die dx]] x [microns [$die dy]] um"

# set the level targets
# top_layer is the highest routing layer and the layer of the supply pins.
set aspect_target 6.0
set aspect_tolerance 0.05
set utilization_target 52.0
set utilization_tolerance 2.0
set channel_width 11.976
if { $level == "rtm_channel" } {
  set top_layer M5
} elseif { $level == "rtm_top" } {
  set top_layer M7
} else {
  puts "FAIL: no targets for $level"
  exit 1
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $top_layer]

# check the flow settings
if { [setting MAX_ROUTING_LAYER] != $top_layer } {
  fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', expected $top_layer"
} elseif { [setting MIN_ROUTING_LAYER] != "M2" } {
  fail "MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]', expected M2"
} else {
  pass "routing layers M2 to $top_layer"
}
if { [lsearch -glob [setting DONT_USE_CELLS] DFFHQx4*] < 0 } {
  fail "DONT_USE_CELLS does not bar DFFHQx4"
} else {
  pass "DFFHQx4 is barred"
}
if { [lindex [setting ASAP7_USE_VT] 0] != "RVT" } {
  fail "ASAP7_USE_VT must name RVT first, is '[setting ASAP7_USE_VT]'"
} else {
  pass "RVT is the first threshold"
}
if { [setting CORNERS] != "slow fast" } {
  fail "CORNERS is '[setting CORNERS]', expected 'slow fast'"
} else {
  pass "corners slow and fast"
}

# check the die against the turned copy's grid
# The width must be an odd multiple of 0.024 um so that M5 tracks at
# 0.012 + 0.048 k map onto tracks when the die is turned by 180 degrees.
set quarter_track [ord::microns_to_dbu 0.024]
if { [$die xMin] != 0 || [$die yMin] != 0 } {
  fail "die origin is not at 0 0"
} elseif { $die_width % $quarter_track != 0 || ($die_width / $quarter_track) % 2 != 1 } {
  fail "die width [microns $die_width] um is not an odd multiple of 0.024 um"
} else {
  pass "die width [microns $die_width] um is an odd multiple of 0.024 um"
}

# check the strip's aspect ratio
set aspect [expr {double([$die dx]) / [$die dy]}]
set aspect_low [expr {$aspect_target * (1.0 - $aspect_tolerance)}]
set aspect_high [expr {$aspect_target * (1.0 + $aspect_tolerance)}]
if { $level != "rtm_top" } {
  puts [format "check_floorplan: die aspect ratio %.2f : 1" $aspect]
} elseif { $aspect < $aspect_low || $aspect > $aspect_high } {
  fail [format "die aspect ratio %.2f : 1 outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
} else {
  pass [format "die aspect ratio %.2f : 1 within %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

# collect the M5 track positions
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
if { $m5_grid == "NULL" } {
  fail "no M5 tracks in the design"
  set m5_tracks {}
} else {
  set m5_tracks [$m5_grid getGridX]
}
set m5_track_set [dict create]
foreach x $m5_tracks {
  dict set m5_track_set $x 1
}

# collect layer, edge and centre of each port
set pins [dict create]
set unplaced 0
set high_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if { [llength $boxes] == 0 } {
    incr unplaced
    if { $unplaced <= 5 } {
      puts "  port $name has no pin shape"
    }
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if { [lsearch $layer_order $layer] > $top_index } {
    incr high_pins
    puts "  port $name is on $layer, above $top_layer"
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    dict set pins $name [list $layer supply 0 0]
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } else {
    set edge inside
  }
  dict set pins $name [list $layer $edge $x $y]
}
if { $unplaced > 0 } {
  fail "$unplaced ports have no pin"
} else {
  pass "every port has a pin"
}
if { $high_pins > 0 } {
  fail "$high_pins pins above $top_layer"
} else {
  pass "no pin above $top_layer"
}

proc pin_field { name index } {
  if { ![dict exists $::pins $name] } {
    return ""
  }
  return [lindex [dict get $::pins $name] $index]
}

# Check that a group of pins lies on one edge and layer, on M5 tracks when
# the layer is M5, and inside an x range.
proc check_group { label names layer edge { x_min "" } { x_max "" } } {
  set errors 0
  foreach name $names {
    if { ![dict exists $::pins $name] } {
      puts "  $label: port $name missing"
      incr errors
      continue
    }
    lassign [dict get $::pins $name] pin_layer pin_edge x y
    if { $pin_layer != $layer || $pin_edge != $edge } {
      puts "  $label: $name on $pin_layer $pin_edge, expected $layer $edge"
      incr errors
      continue
    }
    if { $layer == "M5" && ![dict exists $::m5_track_set $x] } {
      puts "  $label: $name at x [microns $x] is off the M5 tracks"
      incr errors
    }
    if { ($x_min != "" && $x < $x_min) || ($x_max != "" && $x > $x_max) } {
      puts "  $label: $name at x [microns $x] is outside [microns $x_min] to [microns $x_max]"
      incr errors
    }
  }
  if { $errors > 0 } {
    fail "$label: $errors pins misplaced"
  } else {
    pass "$label: [llength $names] pins on the $edge edge on $layer"
  }
}

proc bits { name width { first 0 } } {
  set result {}
  for { set i $first } { $i < $first + $width } { incr i } {
    lappend result "$name\[$i\]"
  }
  return $result
}

# Check that RX pin k sits at the mirror of TX pin k about the centre line
# given as twice its x, so that a turned copy mates TX to RX.
proc check_mirror { label tx_names rx_names centre2 } {
  set errors 0
  foreach tx $tx_names rx $rx_names {
    set tx_x [pin_field $tx 2]
    set rx_x [pin_field $rx 2]
    if { $tx_x == "" || $rx_x == "" } {
      incr errors
      continue
    }
    if { $tx_x + $rx_x != $centre2 } {
      if { $errors < 5 } {
        puts "  $label: $rx at [microns $rx_x] does not mirror $tx at [microns $tx_x]"
      }
      incr errors
    }
  }
  if { $errors > 0 } {
    fail "$label: $errors pins off their mirror position"
  } else {
    pass "$label: [llength $tx_names] RX pins mirror their TX pins"
  }
}

# sum logic cell area by half
# Utilization counts logic cells only. Well taps, fill, decap and the
# other physical-only cells (the LEF classes below, or a cell with supply
# pins only) are left out, as in the SLVT share, so the figure is the same
# before and after filling.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc physical_only { master } {
  if { [$master getType] in $::physical_types } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

set cell_area 0
set physical_area 0
set physical_count 0
set west_area 0
set east_area 0
set core_centre2 [expr {[$core xMin] + [$core xMax]}]
set std_cells {}
set logic_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  lappend std_cells $inst
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if { [physical_only $master] } {
    set physical_area [expr {$physical_area + $area}]
    incr physical_count
    continue
  }
  incr logic_count
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if { [$box xMin] + [$box xMax] < $core_centre2 } {
    set west_area [expr {$west_area + $area}]
  } else {
    set east_area [expr {$east_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
proc square_microns { area } {
  return [format %.1f [expr {$area / double([ord::microns_to_dbu 1.0]) ** 2}]]
}
puts "check_floorplan: core [microns [$core xMin]] [microns [$core yMin]] to [microns [$core xMax]]\
  [microns [$core yMax]] um, [square_microns $core_area] um2"
puts "check_floorplan: [llength $std_cells] standard cells, $logic_count logic cells of\
  [square_microns $cell_area] um2, $physical_count physical-only cells of [square_microns $physical_area] um2,\
  [llength $macros] macros"

# check the keep-outs
# Partial blockages only guide density. Well taps stay where the rows put
# them, and decap and filler cells hold the reserved sites, so none of
# them counts here.
set blocked 0
set keepouts {}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    continue
  }
  lappend keepouts [$blockage getBBox]
  lappend blockage_boxes [$blockage getBBox]
}
foreach inst $macros {
  lappend keepouts [$inst getBBox]
}
foreach inst $std_cells {
  if { [physical_only [$inst getMaster]] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if { [$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
         && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax] } {
      incr blocked
      if { $blocked <= 5 } {
        puts "  [$inst getName] lies on a keep-out"
      }
      break
    }
  }
}
if { $blocked > 0 } {
  fail "$blocked standard cells on keep-outs"
} else {
  pass "[llength $keepouts] keep-outs are clear of standard cells"
}

# check the scan flops
set scan_flops 0
set enable_errors 0
proc traces_to_port { net port } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
foreach inst $std_cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set scan_input [[$inst findITerm SI] getNet]
    if { $scan_input == "NULL" || ![traces_to_port $enable scan_en] } {
      incr enable_errors
      if { $enable_errors <= 5 } {
        puts "  [$inst getName] has SE or SI unconnected or not from scan_en"
      }
    }
  }
}
if { $enable_errors > 0 } {
  fail "$enable_errors scan flops not enabled from scan_en"
} else {
  pass "every scan flop has SI driven and SE from scan_en"
}

# Return the chain elements that a net reaches through buffers and
# inverters: SI of a scan flop, D of a lock-up latch, a partition's scan_in
# pin or a scan_out port.
proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 && [dict size $seen] < 256 } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] } {
        lappend sinks [list port $bterm $index]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master_name] && $pin == "SI" } {
        lappend sinks [list flop $inst]
      } elseif { [string match DLL* $master_name] && $pin == "D" } {
        lappend sinks [list latch $inst]
      } elseif { [$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index] } {
        lappend sinks [list partition $inst $index]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc sync_stage { inst } {
  if { [regexp {^(.*_sync)\.stage\\?\[([0-9]+)\\?\]} [$inst getName] -> group stage] } {
    return [list $group $stage]
  }
  return {}
}

set chain_errors 0
proc chain_error { message } {
  incr ::chain_errors
  if { $::chain_errors <= 10 } {
    puts "  $message"
  }
}

# trace each chain from scan_in to scan_out
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    lappend scan_inputs [list $index $bterm]
  }
}
set chain_of [dict create]
set lockups [dict create]
set own_lengths [dict create]
set through_chains 0
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index port
  set net [$port getNet]
  set last_name "scan_in\[$index\]"
  set last_stage {}
  set length 0
  set partitions {}
  set ended 0
  while { !$ended } {
    set sinks {}
    if { $net != "NULL" } {
      set sinks [scan_sinks $net]
    }
    if { [llength $sinks] != 1 } {
      chain_error "chain $index: $last_name reaches [llength $sinks] chain elements, expected one"
      break
    }
    lassign [lindex $sinks 0] kind object pin_index
    set name [$object getName]
    if { [llength $last_stage] == 2 && [lindex $last_stage 1] == 0 } {
      if { $kind == "port" } {
        chain_error "chain $index ends on the synchronizer first stage $last_name"
      } elseif { $kind != "flop" || [sync_stage $object] != [list [lindex $last_stage 0] 1] } {
        chain_error "chain $index: first stage $last_name is followed by $name, not its second stage"
      }
    }
    switch $kind {
      port {
        if { $pin_index != $index } {
          chain_error "chain $index ends on scan_out\[$pin_index\]"
        }
        set ended 1
      }
      flop {
        if { [dict exists $chain_of $name] } {
          chain_error "chain $index reaches $name again, already on chain [dict get $chain_of $name]"
          break
        }
        dict set chain_of $name $index
        incr length
        set last_stage [sync_stage $object]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        if { [dict exists $lockups $name] } {
          chain_error "chain $index reaches latch $name again"
          break
        }
        dict set lockups $name $index
        set last_stage {}
        set net [[$object findITerm Q] getNet]
      }
      partition {
        if { ![regexp {g_channel\\?\[([0-9]+)\\?\]} $name -> channel]
             || 4 * $channel + $pin_index != $index } {
          chain_error "chain $index enters $name at scan_in\[$pin_index\]"
        }
        lappend partitions $name
        set last_stage {}
        set net NULL
        set output [$object findITerm "scan_out\[$pin_index\]"]
        if { $output != "NULL" } {
          set net [$output getNet]
        }
      }
    }
    set last_name $name
  }
  if { !$ended } {
    continue
  }
  if { [llength $partitions] > 0 } {
    if { $length > 0 || [llength $partitions] != 1 } {
      chain_error "chain $index mixes $length flops with partitions $partitions"
    }
    incr through_chains
  } else {
    dict set own_lengths $index $length
  }
}

# check counts, balance and coverage
if { $level == "rtm_top" } {
  set through_target 16
} else {
  set through_target 0
}
set lengths [dict values $own_lengths]
if { $chain_errors > 0 } {
  fail "scan chains: $chain_errors tracing errors"
} elseif { [dict size $own_lengths] != 4 || $through_chains != $through_target } {
  fail "scan chains: [dict size $own_lengths] chains of flops and $through_chains through partitions,\
    expected 4 and $through_target"
} else {
  pass "scan chains: 4 chains of flops and $through_chains through partitions, scan_in to scan_out"
}
# A partition gives each of its two clock roots a pair of chains, so the
# pairs are balanced apart.
if { [llength $lengths] != 4 } {
  puts "  balance not judged on [llength $lengths] complete chains"
} else {
  set indices [lsort -integer [dict keys $own_lengths]]
  if { $level == "rtm_channel" } {
    set sets [list [lrange $indices 0 1] [lrange $indices 2 3]]
  } else {
    set sets [list $indices]
  }
  foreach chain_set $sets {
    set set_lengths [lmap index $chain_set { dict get $own_lengths $index }]
    set mean [expr {double([tcl::mathop::+ {*}$set_lengths]) / [llength $set_lengths]}]
    set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$set_lengths] - $mean, $mean - [tcl::mathfunc::min {*}$set_lengths]) / $mean : 1}]
    if { $spread > 0.10 } {
      fail [format "scan chains %s: lengths %s are %.0f%% off balance, limit 10%%" $chain_set $set_lengths [expr {100 * $spread}]]
    } else {
      pass [format "scan chains %s: lengths %s, within %.1f%% of balance" $chain_set $set_lengths [expr {100 * $spread}]]
    }
  }
}
set unchained 0
foreach inst $std_cells {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]] } {
    incr unchained
    if { $unchained <= 5 } {
      puts "  [$inst getName] is on no chain"
    }
  }
}
if { $unchained > 0 } {
  fail "$unchained of $scan_flops scan flops on no chain"
} else {
  pass "every one of $scan_flops scan flops on exactly one chain, [dict size $lockups] lock-up latches"
}

# Flops and latches without scan fail, except the lock-up latches found on
# the chains.
set plain 0
foreach inst $std_cells {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] && ![dict exists $lockups [$inst getName]] } {
    incr plain
    if { $plain <= 5 } {
      puts "  [$inst getName] is a plain $master_name"
    }
  }
}
if { $plain > 0 } {
  fail "$plain flops or latches without scan"
} elseif { $scan_flops == 0 } {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops, no plain flop left"
}

# check the supply layers
set high_shapes 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer != "NULL" && [lsearch $layer_order [$layer getName]] > $top_index } {
        incr high_shapes
      }
    }
  }
}
if { $high_shapes > 0 } {
  fail "$high_shapes supply shapes above $top_layer"
} else {
  pass "supply grid within $top_layer"
}
foreach supply {VDD VSS} {
  set layer [pin_field $supply 0]
  if { $layer != $top_layer } {
    fail "supply pin $supply on '$layer', expected $top_layer"
  } else {
    pass "supply pin $supply on $top_layer"
  }
}

# check the partition density, stitch pins and inner edge
if { $level == "rtm_channel" } {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set west_density [expr {200.0 * $west_area / $core_area}]
  set east_density [expr {200.0 * $east_area / $core_area}]
  puts [format "check_floorplan: utilization %.1f%%, west half %.1f%%, east half %.1f%%" \
    $utilization $west_density $east_density]
  if { [llength $macros] > 0 } {
    fail "the partition holds [llength $macros] macros, which its utilization leaves out"
  }
  if { abs($utilization - $utilization_target) > $utilization_tolerance } {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization \
      [expr {$utilization_target - $utilization_tolerance}] [expr {$utilization_target + $utilization_tolerance}]]
  } else {
    pass [format "utilization %.1f%% within %.0f%% to %.0f%%" $utilization \
      [expr {$utilization_target - $utilization_tolerance}] [expr {$utilization_target + $utilization_tolerance}]]
  }
  foreach half {west east} density [list $west_density $east_density] {
    if { $density > 58.0 } {
      fail [format "%s half density %.1f%% above 58%%" $half $density]
    } else {
      pass [format "%s half density %.1f%% at most 58%%" $half $density]
    }
  }

  set half [expr {$centre2 / 2}]
  set tx_pins [concat [bits stitch_tx_data 136] tx_fwd_clk]
  set rx_pins [concat [bits stitch_rx_data 136] rx_fwd_clk]
  check_group "stitch TX" $tx_pins M5 south [$die xMin] $half
  check_group "stitch RX" $rx_pins M5 south $half [$die xMax]
  check_mirror "stitch" $tx_pins $rx_pins $centre2

  # check the forwarded clocks between wires 67 and 68
  foreach clock {tx_fwd_clk rx_fwd_clk} bus {stitch_tx_data stitch_rx_data} {
    set x [pin_field $clock 2]
    set low [pin_field "$bus\[67\]" 2]
    set high [pin_field "$bus\[68\]" 2]
    if { $x == "" || $low == "" || $high == "" || ($x - $low) * ($x - $high) >= 0 } {
      fail "$clock is not between wires 67 and 68"
    } else {
      pass "$clock sits in the middle of its group"
    }
  }

  set tx_inner [bits tx_slice_data 128]
  set rx_inner [concat [bits rx_slice_data 128] [bits fifo_level 4] fifo_overflow \
    fifo_underflow fifo_run fifo_stop_arm fifo_rd_en]
  check_group "TX slice" $tx_inner M5 north [$die xMin] $half
  check_group "RX slice and FIFO" $rx_inner M5 north $half [$die xMax]
  set other_inner {}
  dict for {name fields} $pins {
    if { [lindex $fields 1] == "supply" } {
      continue
    }
    if { [lsearch -exact [concat $tx_pins $rx_pins $tx_inner $rx_inner] $name] < 0 } {
      lappend other_inner $name
    }
  }
  check_group "inner controls and status" $other_inner M5 north

  set clock_x [pin_field core_clk 2]
  if { $clock_x == "" || abs(2 * $clock_x - $centre2) > 2 * [ord::microns_to_dbu 0.048] } {
    fail "core_clk is not within one M5 track of the centre"
  } else {
    pass "core_clk at [microns $clock_x] um, on the centre line"
  }
}

# check the top's partition row, SRAMs, pins and reserved sites
if { $level == "rtm_top" } {
  set grid_dbu [ord::microns_to_dbu 0.048]
  set partitions [dict create]
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "rtm_channel"
         && [regexp {g_channel\\?\[([0-9])\\?\]} [$inst getName] -> channel] } {
      dict set partitions $channel $inst
    }
  }
  if { [dict size $partitions] != 4 } {
    fail "found [dict size $partitions] partitions, expected 4"
  } else {
    set width [[[dict get $partitions 0] getMaster] getWidth]
    set origins [lmap channel {0 1 2 3} { microns [lindex [[dict get $partitions $channel] getOrigin] 0] }]
    puts "check_floorplan: partitions [microns $width] x [microns [[[dict get $partitions 0] getMaster] getHeight]] um\
      at x = [join $origins {, }] um"
    set row_errors 0
    for { set channel 0 } { $channel < 4 } { incr channel } {
      set inst [dict get $partitions $channel]
      lassign [$inst getOrigin] x y
      if { [$inst getOrient] != "R0" } {
        puts "  partition $channel is [$inst getOrient], expected R0"
        incr row_errors
      }
      if { $x % $grid_dbu != 0 || $y % $grid_dbu != 0 } {
        puts "  partition $channel origin [microns $x] [microns $y] is off the 0.048 um grid"
        incr row_errors
      }
      if { $y - [$die yMin] < [ord::microns_to_dbu 2.0] || $y - [$die yMin] > [ord::microns_to_dbu 2.1] } {
        puts "  partition $channel is [microns [expr {$y - [$die yMin]}]] um from the outer edge"
        incr row_errors
      }
      set mirror [dict get $partitions [expr {3 - $channel}]]
      if { $x + [lindex [$mirror getOrigin] 0] + $width != $centre2 } {
        puts "  partitions $channel and [expr {3 - $channel}] are not mirrored about the centre"
        incr row_errors
      }
      if { $channel > 0 } {
        set gap [expr {$x - [lindex [[dict get $partitions [expr {$channel - 1}]] getOrigin] 0] - $width}]
        if { $gap != [ord::microns_to_dbu $channel_width] } {
          puts "  channel before partition $channel is [microns $gap] um, expected $channel_width"
          incr row_errors
        }
      }
    }
    if { $row_errors > 0 } {
      fail "partition row: $row_errors errors"
    } else {
      pass "partition row: four R0 partitions, mirrored, $channel_width um channels"
    }

    # check that each SRAM sits over its half with pins facing inward
    set sram_errors 0
    set sram_count 0
    foreach inst $macros {
      set name [[$inst getMaster] getName]
      if { ![string match fakeregfile_* $name] } {
        continue
      }
      incr sram_count
      regexp {g_[a-z]+\\?\[([0-9]+)\\?\]} [$inst getName] -> index
      set slice [expr {$index / 2}]
      if { $name == "fakeregfile_128x64" } {
        set channel $slice
        set half west
      } else {
        set channel [expr {3 - $slice}]
        set half east
      }
      set partition [[dict get $partitions $channel] getBBox]
      set half_min [expr {$half == "west" ? [$partition xMin] : ([$partition xMin] + [$partition xMax]) / 2}]
      set half_max [expr {$half == "west" ? ([$partition xMin] + [$partition xMax]) / 2 : [$partition xMax]}]
      set box [$inst getBBox]
      set facing [expr {([$box xMin] + [$box xMax]) < ($half_min + $half_max) ? "MY" : "R0"}]
      if { [$box xMin] < $half_min || [$box xMax] > $half_max || [$box yMin] < [$partition yMax] } {
        puts "  [$inst getName] is not above the $half half of partition $channel"
        incr sram_errors
      }
      if { [$inst getOrient] != $facing } {
        puts "  [$inst getName] is [$inst getOrient], expected $facing to face the slice logic"
        incr sram_errors
      }
    }
    if { $sram_count != 16 || $sram_errors > 0 } {
      fail "SRAMs: $sram_count found, $sram_errors errors"
    } else {
      pass "SRAMs: 16 above their partitions, pins facing the slice logic"
    }

    # check that stitch pins lie below their partition pins and mirror
    set below_errors 0
    dict for {channel inst} $partitions {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [regexp {^stitch_(tx|rx)_data\[([0-9]+)\]$} $pin -> side bit] } {
          set port "stitch_${side}${channel}_data\[$bit\]"
        } elseif { [regexp {^(tx|rx)_fwd_clk$} $pin -> side] } {
          set port "${side}_fwd_clk\[$channel\]"
        } else {
          continue
        }
        set box [$iterm getBBox]
        if { [pin_field $port 2] != ([$box xMin] + [$box xMax]) / 2 } {
          incr below_errors
          if { $below_errors <= 5 } {
            puts "  $port is not below its partition pin"
          }
        }
      }
    }
    if { $below_errors > 0 } {
      fail "$below_errors stitch pins not below their partition pins"
    } else {
      pass "stitch pins lie below their partition pins"
    }
    for { set channel 0 } { $channel < 4 } { incr channel } {
      set partner [expr {3 - $channel}]
      set tx_pins [concat [bits stitch_tx${channel}_data 136] "tx_fwd_clk\[$channel\]"]
      set rx_pins [concat [bits stitch_rx${partner}_data 136] "rx_fwd_clk\[$partner\]"]
      check_group "stitch TX $channel" $tx_pins M5 south
      check_mirror "stitch TX $channel to RX $partner" $tx_pins $rx_pins $centre2
    }

    # check that flit slices lie above their partition
    for { set channel 0 } { $channel < 4 } { incr channel } {
      set partition [[dict get $partitions $channel] getBBox]
      set first_in [expr {128 * $channel}]
      set first_out [expr {128 * (3 - $channel)}]
      set in_pins [bits flit_in_data [expr {min(128, 480 - $first_in)}] $first_in]
      set out_pins [bits flit_out_data [expr {min(128, 480 - $first_out)}] $first_out]
      check_group "flit_in slice $channel" $in_pins M5 north [$partition xMin] [$partition xMax]
      check_group "flit_out slice [expr {3 - $channel}]" $out_pins M5 north [$partition xMin] [$partition xMax]
    }
  }

  set clock_x [pin_field core_clk 2]
  if { $clock_x == "" || [pin_field core_clk 1] != "north"
       || abs(2 * $clock_x - $centre2) > 2 * [ord::microns_to_dbu 0.048] } {
    fail "core_clk is not at mid inner edge"
  } else {
    pass "core_clk at mid inner edge"
  }
  set west_pins {}
  dict for {name fields} $pins {
    if { [regexp {^(ahb_|scan_|fabric_clk)} $name] } {
      lappend west_pins $name
    }
  }
  check_group "AHB and scan" $west_pins M4 west

  # check the reserved sites at mid-strip
  set centre_x [expr {$centre2 / 2}]
  set trunk_sites 0
  foreach keepout $blockage_boxes {
    if { [$keepout xMin] <= $centre_x && $centre_x <= [$keepout xMax] } {
      incr trunk_sites
    }
  }
  set placeholders 0
  foreach inst $std_cells {
    if { [string match rtm_reserved_* [$inst getName]] && [$inst getPlacementStatus] in {FIRM LOCKED} } {
      incr placeholders
    }
  }
  if { $trunk_sites == 0 || $placeholders == 0 } {
    fail "no reserved site at mid-strip ($trunk_sites regions, $placeholders placeholder cells)"
  } else {
    pass "trunk and flit-path gate sites reserved at mid-strip ($placeholders placeholder cells)"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
