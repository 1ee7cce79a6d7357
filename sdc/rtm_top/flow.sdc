# rtm_top flow constraints

# The flow copies this file into its results, so the path is absolute.
source $::env(RTM_ROOT)/sdc/rtm_top/func.sdc

# Free the scan enable
# The flow times the functional mode only. With scan_en free, the shift
# paths between neighbouring chain registers get hold repair, which shift
# mode alone would never give them. The enable itself is static in both
# modes, so its own paths are false and its tree is sized for slew alone.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Leave the stitch TX window to the partitions
# The window is made inside each partition, and the top adds only its
# routes to the die edge, which no repair step should buffer. The flow's
# session also loads both corners, which gives the forwarded clocks the
# fast corner's latency at the slow one. The window is timed one corner at
# a time with the functional constraints.
set_false_path -to [get_ports {stitch_tx*_data[*]}]
