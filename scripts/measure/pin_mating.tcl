# Stitch pin mating with the turned die

set failures 0
set channels 4
set wires 136

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc microns { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# load the top
if { ![info exists ::env(RTM_TOP_DB)] || ![file readable $::env(RTM_TOP_DB)] } {
  puts "FAIL: RTM_TOP_DB does not name a readable database"
  exit 1
}
if { [catch { read_db $::env(RTM_TOP_DB) } message] } {
  puts "FAIL: cannot read $::env(RTM_TOP_DB): $message"
  exit 1
}
set block [ord::get_db_block]
if { [$block getName] != "rtm_top" } {
  puts "FAIL: $::env(RTM_TOP_DB) holds [$block getName], not rtm_top"
  exit 1
}
set die [$block getDieArea]
set edge [$die yMin]
set turn_x [expr {[$die xMin] + [$die xMax]}]
puts "pin_mating: rtm_top from $::env(RTM_TOP_DB), die [microns [$die dx]] x [microns [$die dy]] um"
puts "pin_mating: partner turned 180 degrees about x [microns [expr {$turn_x / 2}]] um on the south edge"

# collect the stitch pins
# Each pin must have exactly one shape on the stitch edge.
set pins {}
set unknown {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(stitch_tx|stitch_rx|tx_fwd_clk|rx_fwd_clk)} $name] } {
    continue
  }
  if { ![regexp {^stitch_(tx|rx)([0-3])_data\[([0-9]+)\]$} $name -> side channel wire]
       && ![regexp {^(tx|rx)_fwd_clk\[([0-3])\]$} $name -> side channel] } {
    lappend unknown $name
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == $edge } {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $shapes] != 1 } {
    fail "$name has [llength $shapes] shapes on the stitch edge, not one"
    continue
  }
  dict set pins $name [lindex $shapes 0]
}
if { [llength $unknown] > 0 } {
  fail "stitch pins of unknown form: [lrange $unknown 0 9]"
}

# collect the M5 tracks
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
if { $grid == "NULL" } {
  puts "FAIL: no M5 track grid in rtm_top"
  exit 1
}
set tracks {}
foreach x [$grid getGridX] {
  dict set tracks $x 1
}

# place the partner's RX pins where the turn puts them
set turned {}
dict for {name shape} $pins {
  if { [regexp {^(stitch_rx|rx_fwd_clk)} $name] } {
    lassign $shape layer x_min x_max y_max
    dict set turned [list [expr {$turn_x - $x_max}] [expr {$turn_x - $x_min}]] [list $name $layer]
  }
}

# check every TX pin against the RX pin of its wire
# TX channel c meets RX channel 3 - c of the partner, wire k on wire k.
set rows {}
for { set channel 0 } { $channel < $channels } { incr channel } {
  set partner [expr {$channels - 1 - $channel}]
  set names [list "tx_fwd_clk\[$channel\]"]
  set expected [list "rx_fwd_clk\[$partner\]"]
  for { set wire 0 } { $wire < $wires } { incr wire } {
    lappend names "stitch_tx${channel}_data\[$wire\]"
    lappend expected "stitch_rx${partner}_data\[$wire\]"
  }
  set mated 0
  foreach name $names want $expected {
    if { ![dict exists $pins $name] } {
      fail "$name is missing or has no pin on the stitch edge"
      continue
    }
    if { ![dict exists $pins $want] } {
      fail "$want is missing or has no pin on the stitch edge"
      continue
    }
    lassign [dict get $pins $name] layer x_min x_max
    lassign [dict get $pins $want] want_layer want_min want_max
    set centre2 [expr {$x_min + $x_max}]
    set errors {}
    if { $layer != "M5" } {
      lappend errors "on $layer, not M5"
    }
    if { $centre2 % 2 != 0 || ![dict exists $tracks [expr {$centre2 / 2}]] } {
      lappend errors "centre [microns [expr {$centre2 / 2.0}]] off the M5 tracks"
    }
    if { $centre2 % 2 == 0 && ![dict exists $tracks [expr {$turn_x - $centre2 / 2}]] } {
      lappend errors "off the partner's M5 tracks after the turn"
    }
    set key [list $x_min $x_max]
    if { ![dict exists $turned $key] } {
      lappend errors "lands on no RX pin of the partner (x [microns $x_min] to [microns $x_max])"
    } else {
      lassign [dict get $turned $key] found found_layer
      if { $found != $want } {
        lappend errors "lands on $found, not $want"
      }
      if { $found_layer != $layer } {
        lappend errors "meets $found on $found_layer"
      }
    }
    if { $x_max - $x_min != $want_max - $want_min } {
      lappend errors "[microns [expr {$x_max - $x_min}]] um wide against [microns [expr {$want_max - $want_min}]] um of $want"
    }
    if { [llength $errors] == 0 } {
      incr mated
    } else {
      fail "$name: [join $errors {, }]"
    }
  }
  lappend rows [format "%-8s %-10s %6d %6d  %s" "TX $channel" "RX $partner" [llength $names] $mated \
    [expr {$mated == [llength $names] ? "ok" : "FAIL"}]]
}

# print the table
puts ""
puts "Stitch pins of rtm_top against the same die turned 180 degrees"
puts [format "%-8s %-10s %6s %6s  %s" TX partner pins mated result]
foreach row $rows {
  puts $row
}
puts ""
if { $failures > 0 } {
  puts "pin_mating: FAIL, $failures problems"
  exit 1
}
puts "pin_mating: PASS, every TX pin lands on the RX pin of its wire, on M5, same width, on a track"
