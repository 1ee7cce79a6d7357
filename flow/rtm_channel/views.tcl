# Partition timing views

source $::env(SCRIPTS_DIR)/load.tcl

# make the forwarded clock a combinational arc
# The timing model writes tx_fwd_clk as a clock-to-output pin with a rising
# and a falling edge arc, and the falling edge arc comes out negative
# (-166 ps at SS), which the top's generated clock then follows. The pin is
# the inverted gated core clock, so it is written again as one negative
# unate arc with the rising edge arc's delay to a falling output, which is
# the edge pair that the stitch TX window uses.
proc rtm_group_end { text open_index } {
  set depth 0
  set length [string length $text]
  for { set i $open_index } { $i < $length } { incr i } {
    set char [string index $text $i]
    if { $char == "\{" } {
      incr depth
    } elseif { $char == "\}" } {
      incr depth -1
      if { $depth == 0 } {
        return $i
      }
    }
  }
  error "views: unbalanced braces after index $open_index"
}

proc rtm_subgroup { text name } {
  set start [string first "$name\(" $text]
  if { $start < 0 } {
    error "views: no $name in the tx_fwd_clk arc"
  }
  set open [string first "\{" $text $start]
  return [string range $text $start [rtm_group_end $text $open]]
}

proc rtm_fix_forwarded_clock { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set pin_start [string first "pin(\"tx_fwd_clk\")" $text]
  if { $pin_start < 0 } {
    error "views: no tx_fwd_clk pin in $path"
  }
  set pin_open [string first "\{" $text $pin_start]
  set pin_end [rtm_group_end $text $pin_open]
  set pin_text [string range $text $pin_start $pin_end]
  set rising [string first "timing_type : rising_edge;" $pin_text]
  if { $rising < 0 } {
    error "views: no rising_edge arc on tx_fwd_clk in $path"
  }
  set group_start [string last "timing()" $pin_text $rising]
  set group_end [rtm_group_end $pin_text [string first "\{" $pin_text $group_start]]
  set group [string range $pin_text $group_start $group_end]
  set fall [rtm_subgroup $group cell_fall]
  set rise [string map {cell_fall cell_rise} $fall]
  set rise_transition [rtm_subgroup $group rise_transition]
  set fall_transition [rtm_subgroup $group fall_transition]
  set head [string range $pin_text 0 [expr {[string first "timing()" $pin_text] - 1}]]
  set arc "timing() \{\n        related_pin : \"core_clk\";\n        timing_sense : negative_unate;\n        timing_type : combinational;\n        $rise\n        $rise_transition\n        $fall\n        $fall_transition\n      \}\n    \}"
  set text [string replace $text $pin_start $pin_end "$head$arc"]
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# write the data inputs' transition budget into a view
# views.sdc sets ::rtm_input_budget; every input pin or bus but the clocks
# gets it as max_transition, after its direction.
proc rtm_limit_input_transition { path budget } {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set name ""
  set limited 0
  set out {}
  foreach line $lines {
    lappend out $line
    if { [regexp {^\s*(pin|bus)\("([^"\[]+)} $line -> kind name] } {
      continue
    }
    if { [regexp {^(\s*)direction : input;} $line -> indent] && $name ni {core_clk rx_fwd_clk} } {
      lappend out "${indent}max_transition : $budget;"
      incr limited
    }
  }
  if { $limited == 0 } {
    error "views: no data input found in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "views: $limited input pins and buses of $path limited to $budget ps of transition"
}

# load the stage with the view constraints of one mode
set stem $::env(ABSTRACT_SOURCE)
set view_sdc views.sdc
set view_prefix ""
if { [info exists ::env(RTM_VIEW_MODE)] && $::env(RTM_VIEW_MODE) == "shift" } {
  set view_sdc views_shift.sdc
  set view_prefix shift_

  # time the registers behind the held-open clock gates
  source $::env(RTM_FLOW)/common/open_gate_libs.tcl
  rtm_open_gate_corners
}
load_design $stem.odb $view_sdc

# take parasitics from placement or routing
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { [string match "4_*" $stem] || [string match "5_*" $stem] || [string match "6_*" $stem] } {
  set_propagated_clock [all_clocks]
}

# write one corner, as the session holds only that corner's libraries
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_prefix$corner.lib
  write_timing_model -scene $corner $view
  rtm_fix_forwarded_clock $view
  if { ![info exists ::rtm_input_budget] } {
    error "views: $view_sdc set no input transition budget"
  }
  rtm_limit_input_transition $view $::rtm_input_budget
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
