# Slew ECO on the routed partition, at the slow corner

# Routing adds wire that the flow's repair saw only as an estimate: run p2
# left 6 scan enable pins of the launch registers at 323.6 ps of slew at SS
# against the kit's 320 ps. Here the routed database is timed with its
# extracted parasitics (read from a SPEF, since extracting in this session
# would drop the wires' patches from the database that it writes), and the driver of each net with a pin over RTM_SLEW_TARGET ps
# takes the next faster threshold flavour (R to L to SL). The flavours share
# a footprint and pins, so no wire changes. Pins still over the kit's limit
# are listed; sign-off judges them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(RTM_ROOT)/sdc/rtm_channel/func.sdc
# the parasitics that flow/common/extract.tcl wrote for this database
read_spef $::env(RESULTS_DIR)/5_route.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(RTM_LEVEL_DIR)/slew_pins.tcl
rtm_slew_pins_init

set faster {R L L SL}
set swapped 0
for { set round 1 } { $round <= 2 } { incr round } {
  set pins [rtm_slew_violators $::env(RTM_SLEW_TARGET)]
  puts "eco slew: round $round, [llength $pins] pins over $::env(RTM_SLEW_TARGET) ps"
  if { [llength $pins] == 0 } {
    break
  }
  set drivers {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if { ![regexp {_75t_([A-Z]+)$} $master -> flavour] || ![dict exists $faster $flavour] } {
      puts "eco slew: $name ($master) has no faster flavour"
      continue
    }
    regsub {_75t_[A-Z]+$} $master "_75t_[dict get $faster $flavour]" other
    puts "eco slew: $name $master to $other"
    replace_cell $cell $other
    incr swapped
  }
  sta::delays_invalid
}
set left [rtm_slew_violators 320]
puts "eco slew: $swapped drivers swapped, [llength $left] pins over 320 ps"
foreach pin $left {
  puts "eco slew: [get_full_name $pin] still at [get_property $pin slew_max] ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
