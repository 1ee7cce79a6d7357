# Flat design for OpenSTA

proc fail { message } {
  puts "FAIL: $message"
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

proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set level [setting RTM_LEVEL]
set corner [setting RTM_CORNER]
set sdc_file [input_file RTM_SDC]
if { $level ni {rtm_top rtm_channel} } {
  fail "RTM_LEVEL is $level, not rtm_top or rtm_channel"
}

# A Liberty view of the partition in RTM_CHANNEL_VIEW times the top
# through that view instead of flat.
set view ""
if { [info exists ::env(RTM_CHANNEL_VIEW)] && [string trim $::env(RTM_CHANNEL_VIEW)] != "" } {
  set view [input_file RTM_CHANNEL_VIEW]
  if { $level != "rtm_top" } {
    fail "a partition view serves only rtm_top"
  }
}

# read the corner's libraries
suppress_msg 1212
foreach lib [setting RTM_LIBS] {
  if { ![file readable $lib] } {
    fail "Liberty $lib not found"
  }
  read_liberty $lib
}
if { $view != "" } {
  read_liberty $view
}
puts "flat: [llength [setting RTM_LIBS]] Liberty files for the $corner corner"

# link the netlists
# Without -no_black_boxes a partition whose module is missing would link
# as an empty box and every path through it would vanish.
if { $level == "rtm_top" } {
  read_verilog [input_file RTM_TOP_NETLIST]
  if { $view == "" } {
    read_verilog [input_file RTM_CHANNEL_NETLIST]
  }
} else {
  read_verilog [input_file RTM_CHANNEL_NETLIST]
}
if { [catch { link_design -no_black_boxes $level } message] || ![sta::network_is_linked] } {
  fail "cannot link $level from its netlists"
}

# find the partition copies
set partitions {}
if { $level == "rtm_top" } {
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] == "rtm_channel" } {
      lappend partitions [get_full_name $cell]
    }
  }
  set partitions [lsort $partitions]
  if { [llength $partitions] != 4 } {
    fail "expected 4 rtm_channel instances in rtm_top, found [llength $partitions]"
  }
}
puts "flat: $level linked, [llength [get_cells -hierarchical *]] instances,\
  partitions: [expr {[llength $partitions] ? [join $partitions {, }] : {none}}][expr {$view == "" ? "" : " as the view $view"}]"

# Read a SPEF and fail on any name that the netlist lacks, which shows a
# SPEF of another netlist.
proc read_parasitics { path args } {
  set handle [open $path]
  set header [read $handle 2000]
  close $handle
  if { ![regexp {\*DESIGN "([^"]+)"} $header -> design] } {
    fail "$path has no SPEF header"
  }
  set expected [expr {[llength $args] ? "rtm_channel" : $::level}]
  if { $design != $expected } {
    fail "$path is the SPEF of $design, not $expected"
  }
  sta::redirect_string_begin
  set status [catch { read_spef {*}$args $path } message]
  set log [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
  if { $status || [llength $problems] > 0 } {
    puts [join [lrange $problems 0 9] "\n"]
    fail "reading $path: [llength $problems] warnings[expr {$status ? ", $message" : ""}]"
  }
}

# read each level's parasitics
if { $level == "rtm_top" } {
  read_parasitics [input_file RTM_TOP_SPEF]
  if { $view == "" } {
    foreach partition $partitions {
      read_parasitics [input_file RTM_CHANNEL_SPEF] -path $partition
    }
  }
} else {
  read_parasitics [input_file RTM_CHANNEL_SPEF]
}

# Count the wires that leave a driver in the timing graph.
proc wire_loads { pin } {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] == "wire" } {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# insist on parasitics for every net with a load
# A SPEF from another netlist, or a missing level, leaves nets bare or
# partly bare, which would time them with too little wire. Drivers without
# a load (the tree's dummy loads, unstitched scan inputs) have no wire and
# are skipped. The report indents the load pins of a partly bare net one
# space further than the drivers.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found \d+ unannotated drivers} $annotation]
     || ![regexp {Found \d+ partially unannotated drivers} $annotation] } {
  fail "cannot read the parasitic annotation report:\n$annotation"
}
set bare {}
set idle 0
set reading 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $line] } {
    set reading 1
    continue
  }
  if { !$reading || ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver == "" && [get_ports -quiet $name] != "" } {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if { $driver == "" } {
    fail "unannotated driver $name not found in the netlist"
  }
  if { ![wire_loads $driver] } {
    incr idle
  } else {
    lappend bare $name
  }
}
if { [llength $bare] > 0 } {
  puts "flat: drivers without parasitics: [lrange $bare 0 19]"
  fail "[llength $bare] driven nets have no parasitics"
}
puts "flat: parasitics on every driven net ($idle drivers without a load)"

# read the constraints with the tree built
# Warnings are collected, because each one is a constraint that the timer
# has dropped.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch { source $sdc_file } message]
set sdc_log [sta::redirect_string_end]
if { $status } {
  puts $sdc_log
  fail "reading $sdc_file: $message"
}
set_propagated_clock [all_clocks]
puts "flat: constraints from $sdc_file"

# sort the dropped constraints
# The top bounds the quasi-static partition inputs with set_max_delay to
# the partition pins. Flat, those pins are no endpoints and the bound is
# dropped, so it is given again as two periods through the pins into the
# receive clocks, which is what each level's constraints intend end to end.
set dropped {}
set unexpected {}
foreach line [split $sdc_log "\n"] {
  if { ![string match "Warning*" $line] } {
    continue
  }
  if { $level == "rtm_top" && $view == ""
       && [regexp {'([^']+/cfg_(?:count_index|force_bad)\[\d+\])' is not a valid endpoint} $line -> pin] } {
    lappend dropped $pin
  } else {
    lappend unexpected $line
  }
}
if { [llength $unexpected] > 0 } {
  foreach line $unexpected {
    puts $line
  }
  fail "[llength $unexpected] constraints of $sdc_file were not applied"
}
if { [llength $dropped] > 0 } {
  set period [get_property [get_clocks core_clk] period]
  set_max_delay [expr {2 * $period}] -ignore_clock_latency -through [get_pins $dropped] \
    -to [get_clocks rx_fwd_clk*]
  puts "flat: [llength $dropped] quasi-static partition pins bounded at two periods through the pin"
}
