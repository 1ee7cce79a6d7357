# Stitch TX window of the routed top at one corner
#
# The session holds one corner, as sign-off does: with both, the forwarded
# clocks take the fast corner's latency at the slow one. It swaps the
# masters that the window ECO proposes (the forwarded clocks' port buffers
# to the threshold flavour RTM_WINDOW_FWD_VT, and the port buffers listed
# in RTM_WINDOW_SWAPS),
# all before the constraints are read, since OpenSTA keeps a generated
# clock's latency from before a later swap. It then times the routed
# database with extracted parasitics and writes one line for each stitch TX
# data pin: the pin, its port buffer and that cell's master, and its setup
# and hold slack in ps; and one line for each forwarded clock's buffer.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

proc rtm_port_driver { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 9521 "window scan: port $name not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 9522 "window scan: port $name has no driving cell"
}

proc rtm_swap { inst master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 9523 "window scan: cell $master_name not loaded"
  }
  if { [[$inst getMaster] getName] != $master_name } {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
  }
}

# the proposed swaps
if { $::env(RTM_WINDOW_FWD_VT) != "" } {
  for { set channel 0 } { $channel < 4 } { incr channel } {
    set inst [rtm_port_driver $block "tx_fwd_clk\[$channel\]"]
    regsub {_75t_[A-Z]+$} [[$inst getMaster] getName] "_75t_$::env(RTM_WINDOW_FWD_VT)" flavour
    rtm_swap $inst $flavour
  }
}
set swapped 0
if { $::env(RTM_WINDOW_SWAPS) != "" } {
  set stream [open $::env(RTM_WINDOW_SWAPS)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if { $line == "" } {
      continue
    }
    if { [llength $line] != 2 } {
      utl::error FLW 9524 "window scan: unreadable line '$line' in $::env(RTM_WINDOW_SWAPS)"
    }
    lassign $line name master
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 9525 "window scan: cell $name not found"
    }
    rtm_swap $inst $master
    incr swapped
  }
  close $stream
}

set ::clock_tree_built 1
read_sdc $::env(RTM_ROOT)/sdc/rtm_top/func.sdc
source $::env(LAYER_PARASITICS_FILE)
# The timer uses extracted parasitics only once they are written out and
# read back. Without that it timed every wire as ideal: on the partition of
# the release run, one path read +5.8 ps of window slack where sign-off read
# -10.0 ps, and with the SPEF read back the two agree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RTM_WINDOW_TABLE).spef
read_spef $::env(RTM_WINDOW_TABLE).spef
set_propagated_clock [all_clocks]
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  utl::error FLW 9526 "window scan: the time unit is not ps"
}

set ports [get_ports {stitch_tx*_data[*]}]
if { [llength $ports] != 544 } {
  utl::error FLW 9527 "window scan: [llength $ports] stitch TX data pins, expected 544"
}
set table [open $::env(RTM_WINDOW_TABLE) w]
foreach port $ports {
  set name [get_full_name $port]
  set slacks {}
  foreach delay {max min} {
    # read each path's slack before the next search frees it
    set path [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
    if { $path == "" } {
      utl::error FLW 9528 "window scan: no $delay path to $name"
    }
    lappend slacks [format %.2f [get_property $path slack]]
  }
  set driver [rtm_port_driver $block $name]
  puts $table "$name [$driver getName] [[$driver getMaster] getName] [join $slacks { }]"
}
for { set channel 0 } { $channel < 4 } { incr channel } {
  set driver [rtm_port_driver $block "tx_fwd_clk\[$channel\]"]
  puts $table "fwd tx_fwd_clk\[$channel\] [$driver getName] [[$driver getMaster] getName]"
}
close $table
puts "window scan: $::env(CORNERS) corner, forwarded clock buffers\
  [expr {$::env(RTM_WINDOW_FWD_VT) == "" ? "as built" : "in flavour $::env(RTM_WINDOW_FWD_VT)"}],\
  $swapped data port buffers swapped, table $::env(RTM_WINDOW_TABLE)"
