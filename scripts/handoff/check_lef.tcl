# Abstract read-back check

proc fail { message } {
  puts "FAIL: lef check: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file { name } {
  set path [setting $name]
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$name: $path is missing or empty"
  }
  return $path
}

proc read_text { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

set design [setting RTM_DESIGN]
set lef [input_file RTM_LEF]
set tech_lef [input_file RTM_TECH_LEF]
set netlist [input_file RTM_NETLIST]
set def [input_file RTM_DEF]
set pin_layers [setting RTM_PIN_LAYERS]
set supply_layer [setting RTM_SUPPLY_LAYER]
set top_layer [setting RTM_TOP_LAYER]
puts "lef check: $lef against $netlist"

# refuse a truncated file before the reader sees it
set lines [split [string trim [read_text $lef]] "\n"]
if { [string trim [lindex $lines end]] != "END LIBRARY" } {
  fail "$lef does not end with END LIBRARY, so it is cut short"
}

# read the technology and the abstract in a fresh session
if { [catch { read_lef $tech_lef } message] } {
  fail "cannot read $tech_lef: $message"
}
if { [catch { read_lef -library $lef } message] } {
  fail "cannot read $lef: $message"
}
set db [ord::get_db]
set master ""
foreach lib [$db getLibs] {
  set found [$lib findMaster $design]
  if { $found != "NULL" } {
    set master $found
  }
}
if { $master == "" } {
  fail "no macro $design in $lef"
}
if { [$master getType] != "BLOCK" } {
  fail "$design is of class [$master getType], not BLOCK"
}
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# compare the size with the routed die
if { ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read_text $def] -> x0 y0 x1 y1]
     || ![regexp {UNITS DISTANCE MICRONS (\d+)} [read_text $def] -> def_dbu] } {
  fail "no DIEAREA or UNITS in $def"
}
set die_width [expr {double($x1 - $x0) / $def_dbu}]
set die_height [expr {double($y1 - $y0) / $def_dbu}]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if { abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005 } {
  fail "SIZE $width x $height um, the routed die is $die_width x $die_height um"
}

# collect the netlist's port bits
set ports {}
set inside 0
foreach line [split [read_text $netlist] "\n"] {
  if { [regexp "^module $design\\M" $line] } {
    set inside 1
    continue
  }
  if { !$inside } {
    continue
  }
  if { [regexp {^endmodule} $line] } {
    break
  }
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name] } {
    if { $msb == "" } {
      dict set ports $name $direction
    } else {
      for { set bit [expr {min($msb, $lsb)}] } { $bit <= max($msb, $lsb) } { incr bit } {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
if { [dict size $ports] == 0 } {
  fail "no ports of module $design in $netlist"
}

# check every pin against the ports
set problems {}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" } {
        lappend layers [$layer getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if { $use == "POWER" || $use == "GROUND" } {
    dict set supplies $name [list $use $layers]
    continue
  }
  incr signals
  if { ![dict exists $ports $name] } {
    lappend problems "pin $name is no port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if { $direction != [dict get $ports $name] } {
    lappend problems "pin $name is $direction, the port is [dict get $ports $name]"
  }
  if { [llength $layers] == 0 } {
    lappend problems "pin $name has no shape"
  }
  foreach layer $layers {
    if { $layer ni $pin_layers } {
      lappend problems "pin $name has a shape on $layer, not on $pin_layers"
    }
  }
}
foreach name [dict keys $ports] {
  if { [$master findMTerm $name] == "NULL" } {
    lappend problems "port $name has no pin"
  }
}

# check the supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  if { ![dict exists $supplies $name] } {
    lappend problems "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] found layers
  if { $found != $use } {
    lappend problems "$name is $found, not $use"
  }
  if { $layers != [list $supply_layer] } {
    lappend problems "$name has shapes on {$layers}, not on $supply_layer alone"
  }
}

# check that every routing layer up to the top one is blocked
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer != "NULL" } {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -unique $blocked]
set routing {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend routing [$layer getName]
    if { [$layer getName] == $top_layer } {
      break
    }
  }
}
foreach layer $routing {
  if { $layer ni $blocked } {
    lappend problems "no obstruction on $layer"
  }
}

# report
puts [format "lef check: %s, %.3f x %.3f um, %d signal pins for %d port bits, supply pins %s on %s" \
  $design $width $height $signals [dict size $ports] [join [dict keys $supplies] {, }] $supply_layer]
puts "lef check: obstructions on [join $blocked {, }]"
if { [llength $problems] > 0 } {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  fail "$lef does not match its design: [llength $problems] findings"
}
puts "lef check: PASS, $design"
