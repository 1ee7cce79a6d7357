# Port arcs of the flat routed netlists

source [file join [file dirname [info script]] .. measure flat.tcl]

if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  fail "the time unit is not ps"
}
set load [setting RTM_LOAD]
set arcs_file [input_file RTM_ARCS]
set_load $load [all_outputs]
puts "flat arcs: $load fF on every output, arcs from $arcs_file"

# find the clock that a port defines
proc port_clock { name } {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] == $name } {
        return $clock
      }
    }
  }
  return ""
}

proc end_arrival { path_end } {
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

proc figure { value } {
  return [format %.2f $value]
}

# Give the arrival of one output edge after the clock's rising edge, or
# the input's equivalent setup or hold time against that edge.
proc arc_figures { kind port edge clock } {
  set to_edge [expr {$edge == "rise" ? "-rise_to" : "-fall_to"}]
  set from_edge [expr {$edge == "rise" ? "-rise_from" : "-fall_from"}]
  if { $kind == "out" || $kind == "fwd" } {
    set figures {}
    foreach delay {max min} {
      set ends [find_timing_paths -unconstrained -path_delay $delay -rise_from $clock $to_edge $port]
      if { [llength $ends] == 0 } {
        return ""
      }
      lappend figures [figure [end_arrival [lindex $ends 0]]]
    }
    return $figures
  }
  set_input_delay 0 -clock $clock $port
  set delay [expr {$kind == "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay $from_edge $port -to $clock]
  if { [llength $ends] == 0 } {
    return ""
  }
  set slack [get_property [lindex $ends 0] slack]
  if { $kind == "setup" } {
    return [list [figure [expr {[get_property $clock period] - $slack}]] -]
  }
  return [list [figure [expr {-$slack}]] -]
}

# answer every arc, one line each
set stream [open $arcs_file]
set missing 0
foreach line [split [read $stream] "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  lassign $line id kind name edge clock_port
  set port [get_ports -quiet $name]
  set clock [port_clock $clock_port]
  set figures ""
  if { $port != "" && $clock != "" } {
    set figures [arc_figures $kind $port $edge $clock]
  }
  if { $figures == "" } {
    puts "MISSING $id $kind $name $edge $clock_port"
    incr missing
  } else {
    puts "ARC $id [join $figures { }]"
  }
}
close $stream
puts "flat arcs: done, $missing arcs missing"
