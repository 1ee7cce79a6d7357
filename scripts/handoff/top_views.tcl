# Block timing view and abstract

source $::env(SCRIPTS_DIR)/load.tcl

# take the forwarded clock procedures from the partition's views script
# Only its proc commands are evaluated, because its body loads the
# partition.
set stream [open $::env(RTM_FLOW)/rtm_channel/views.tcl]
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if { [info complete $command] } {
    if { [string match "proc *" $command] } {
      eval $command
    }
    set command ""
  }
}
close $stream
if { [info procs rtm_fix_forwarded_clock] == "" } {
  error "top views: no rtm_fix_forwarded_clock in the partition's views script"
}

# Mend one channel's forwarded clock. The partition's procedure finds the
# pin by the partition's name, so the top's bit is renamed around the call.
proc fix_channel_clock { path channel } {
  set bit "pin(\"tx_fwd_clk\[$channel\]\")"
  set plain "pin(\"tx_fwd_clk\")"
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { [string first $plain $text] >= 0 || [string first $bit $text] < 0 } {
    error "top views: expected one $bit and no $plain in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream [string map [list $bit $plain] $text]
  close $stream

  rtm_fix_forwarded_clock $path

  set stream [open $path]
  set text [read $stream]
  close $stream
  set stream [open $path w]
  puts -nonewline $stream [string map [list $plain $bit] $text]
  close $stream
}

# load the routed block with the view constraints
load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write the corner's view
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "top views: load exactly one corner, not '$corner'"
}
set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "top views: writing $path"
write_timing_model -scene $corner $path
foreach channel {0 1 2 3} {
  fix_channel_clock $path $channel
}
puts "top views: forwarded clocks of channels 0 to 3 written as combinational arcs"

# write the abstract
# Every layer that holds a shape is blocked over the whole block, as in
# the partition's abstract, so the chip routes over the block on M8 and
# M9 only.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "top views: abstract written"
