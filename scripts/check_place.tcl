# Placement gate for CI

source $::env(SCRIPTS_DIR)/util.tcl

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc pass { message } {
  puts "ok: $message"
}

# scan the flow logs for constraints that match nothing
# OpenSTA only warns when a query in the SDC finds no object, so every stage
# log is read and each such warning fails the gate.
set logs [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[1-3]_*.log}]]
if { [llength $logs] == 0 } {
  fail "no flow logs under $::env(LOG_DIR)"
}
set unmatched {}
foreach log $logs {
  set stream [open $log r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {\[WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)} $line] } {
      lappend unmatched "[file tail $log]: $line"
    }
  }
  close $stream
}
puts "check_place: read [llength $logs] flow logs"
if { [llength $unmatched] > 0 } {
  foreach line [lsort -unique $unmatched] {
    puts "  $line"
  }
  fail "[llength $unmatched] constraint queries match nothing"
} else {
  pass "every constraint query matches an object"
}

# load the placed design with both corners and the source SDC
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(RTM_CHECK_DESIGN)
if { ![file exists $design] } {
  fail "design $design not found"
  exit 1
}
read_db $design
set block [ord::get_db_block]
puts "check_place: [$block getName] from $design"
# The gate reads the functional constraints, as sign-off does. The flow's
# own constraints free scan_en and leave the stitch TX window out, so they
# would show the scan enables and the stitch pins as unconstrained.
set ::mode_sdc $::env(RTM_ROOT)/sdc/[$block getName]/func.sdc
with_output_to_variable sdc_log { read_sdc $::mode_sdc }
puts -nonewline $sdc_log
if { [regexp {not found|no valid objects} $sdc_log] } {
  fail "SDC $::mode_sdc names objects that the placed design lacks"
}

# look for unconstrained endpoints
# An output port that carries a generated clock (a forwarded clock) is the
# clock's source, not a data endpoint, so it is left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set listing 0
foreach line [split $setup_log "\n"] {
  set word [string trim $line]
  if { [regexp {^(Warning: )?There (are|is) [0-9]+ unconstrained endpoint} $word] } {
    set listing 1
    continue
  }
  if { $word == "" } {
    continue
  }
  if { !$listing } {
    puts $setup_log
    fail "check_setup output not understood: $word"
    break
  }
  if { [lsearch -exact $clock_ports $word] < 0 } {
    lappend endpoints $word
  }
}
if { [llength $endpoints] > 0 } {
  foreach endpoint $endpoints {
    puts "  unconstrained: $endpoint"
  }
  fail "[llength $endpoints] unconstrained endpoints"
} else {
  pass "no unconstrained endpoint apart from [llength $clock_ports] clock source pins"
}

# check that macros are placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro_errors 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    fail "macro $name is not placed"
    incr macro_errors
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
    incr macro_errors
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
    incr macro_errors
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
         && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_errors
    }
  }
}
if { $macro_errors == 0 } {
  pass "[llength $macros] macros placed legally"
}

# check that every supply pin and each grid is connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins unconnected"
} else {
  pass "every supply pin is on a supply net"
}
# Before legalization the cells do not sit on the rails, so only the grid
# itself is traced then.
set grid_args {}
if { [catch { check_placement } message] } {
  puts "check_place: cells are not legalized, tracing the grid without them"
  set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
  if { [$block findNet $net_name] == "NULL" } {
    fail "supply net $net_name missing"
  } elseif { [catch { check_power_grid -net $net_name {*}$grid_args } message] } {
    fail "grid of $net_name: $message"
  } else {
    pass "grid of $net_name is connected"
  }
}

if { $failures > 0 } {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: passed"
