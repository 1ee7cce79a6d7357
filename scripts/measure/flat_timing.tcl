# Timing across the hierarchy

source [file join [file dirname [info script]] flat.tcl]

set mode [setting RTM_MODE]
set kind [expr {$view == "" ? "flat" : "views"}]
puts "flat_timing: $kind, $mode mode, $corner corner"

# collect the worst slack and its totals
set figures {}
foreach check {setup hold} min_max {max min} {
  set worst [sta::worst_slack_cmd $min_max]
  if { $worst > 1.0 } {
    fail "no constrained $check path in the $mode mode"
  }
  dict set figures $check [list [ps $worst] [ps [sta::total_negative_slack_cmd $min_max]] \
    [sta::endpoint_violation_count $min_max]]
}

# list the worst endpoints of each group, then the worst path in full
foreach check {setup hold} min_max {max min} {
  puts "\nflat_timing: worst $check endpoints of each path group"
  report_checks -path_delay $min_max -group_path_count 5 -format end -digits 1
  puts "flat_timing: worst $check path"
  report_checks -path_delay $min_max -fields {slew capacitance fanout} -digits 1
}

# report the figures
puts ""
foreach check {setup hold} {
  lassign [dict get $figures $check] worst total count
  puts "flat_timing: $kind $mode $corner $check worst $worst ps, total $total ps,\
    $count endpoints failing"
}
puts [format "RESULT kind=%s mode=%s corner=%s setup=%s setup_tns=%s setup_count=%s hold=%s hold_tns=%s hold_count=%s" \
  $kind $mode $corner {*}[dict get $figures setup] {*}[dict get $figures hold]]

# the partitions' input transition budget, through the views
# Each view states its data inputs' transition budget as max_transition
# (flow/rtm_channel/views.tcl), and its arcs hold only within it. Sign-off
# does not judge a macro pin's transition, so the pins over it are counted
# here, in each mode and corner. A view without the budget fails.
if { $kind == "views" } {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if { ![regexp {max_transition : [0-9.]+;} $text] } {
    fail "the partition view $view states no input transition budget"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text "\n"] {
    if { [regexp {^(g_channel\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack] } {
      lappend over [list $slew $limit $pin]
    }
  }
  puts "flat_timing: views $mode $corner: [llength $over] partition input pins over their transition budget"
  if { [llength $over] > 0 } {
    lassign [lindex [lsort -real -decreasing -index 0 $over] 0] slew limit pin
    puts "FAIL: views $mode $corner: [llength $over] partition input pins over their transition budget, worst $slew ps against $limit ps at $pin"
    exit 1
  }
}

# judge the flat design
# The view timing is printed for comparison, and signoff judges it.
if { $kind == "flat" } {
  set failures 0
  foreach check {setup hold} {
    set worst [lindex [dict get $figures $check] 0]
    if { $worst < 0.0 } {
      puts "FAIL: flat $mode $corner: worst $check slack $worst ps"
      incr failures
    }
  }
  if { $failures > 0 } {
    exit 1
  }
  puts "flat_timing: PASS, $mode mode at the $corner corner"
}
