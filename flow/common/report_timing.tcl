# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(RTM_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/timing_$stage.rpt
set report [open $report_file w]

# summarize the slow corner
# Setup is worst at the slow corner, so the totals over both corners are
# the slow corner's.
set wns 0.0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
  set wns [expr {min($wns, [get_property $path_end slack])}]
}
with_output_to_variable tns_text { report_tns -max -digits 1 }
with_output_to_variable hold_text { report_worst_slack -min -digits 1 }
set summary [format "stage %s  wns_slow %.1f ps  %s  hold %s" $stage $wns \
  [string trim $tns_text] [string trim $hold_text]]
puts $summary
puts $report $summary

# list the worst paths with start, end and logic depth
# Port paths and register paths are listed apart, because before the tree
# the forwarded clock has no latency and the port budgets read pessimistic.
proc path_lines { paths count } {
  set lines {}
  foreach path_end $paths {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if { [lsearch -exact $cells $cell] < 0 } {
        lappend cells $cell
      }
    }
    set depth [expr {max([llength $cells] - 2, 0)}]
    set slack [get_property $path_end slack]
    lappend lines [list $slack [format "%8.1f  %5d  %s -> %s" $slack $depth \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]]
  }
  set result {}
  foreach entry [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]] {
    lappend result [lindex $entry 1]
  }
  return $result
}

# Each search frees the paths of the one before, so every list is printed
# before the next search. Register paths leave out the partition and SRAM
# macros, whose pins count against their views.
set registers {}
foreach cell [all_registers -cells] {
  if { ![string match fakeregfile* [get_property $cell ref_name]]
       && [get_property $cell ref_name] != "rtm_channel" } {
    lappend registers $cell
  }
}
foreach title {"register to register" "all paths"} {
  if { $title == "register to register" } {
    set paths [find_timing_paths -path_delay max -scenes slow -from $registers \
      -to $registers -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -path_delay max -scenes slow \
      -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  puts $report "\n$title\nslack_ps  depth  start -> end"
  puts "$title"
  foreach line [path_lines $paths 25] {
    puts $line
    puts $report $line
  }
}

# append the worst path in full
puts $report ""
close $report
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} \
  -digits 1 >> $report_file
puts "timing report: $report_file"
