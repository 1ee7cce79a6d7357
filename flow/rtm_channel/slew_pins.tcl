# Input pins over a slew limit, for the partition's slew and drive ECOs
#
# rtm_slew_pins_init lists the input pins once the design is linked;
# rtm_slew_violators LIMIT returns those whose slew is over LIMIT ps.

proc rtm_slew_pins_init { } {
  set ::rtm_input_pins {}
  foreach pin [get_pins */*] {
    if { [get_property $pin direction] == "input" } {
      lappend ::rtm_input_pins $pin
    }
  }
}

proc rtm_slew_violators { limit } {
  set over {}
  foreach pin $::rtm_input_pins {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $limit } {
      lappend over $pin
    }
  }
  return $over
}
