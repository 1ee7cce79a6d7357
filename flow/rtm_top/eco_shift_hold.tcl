# Shift-mode hold ECO on the routed top

# The flow times the functional mode only. In shift mode the scan clock
# runs every tree of the top, and the ports are budgeted from its mean
# register arrival, while the fabric registers are clocked about 250 ps
# after that mean at SS. The release run's sign-off read shift-mode hold
# misses of up to 158.7 ps at SS: scan_en into the fabric registers' scan
# enables (12 endpoints), the AHB inputs into the fabric registers (257,
# -102.8 ps), and shift and capture paths between registers (58 at SS, 289
# at FF, where the CRC stage into the TX queue SRAMs and the framer into
# the partitions lead). A shift-mode hold repair at the tree stage (make
# shift-hold-rtm_top) cost functional setup 52 ps on run t6, since its
# estimated wires were far from the routed ones.
#
# This step repairs hold once on the routed database with the shift
# constraints and the extracted parasitics of every corner loaded, with
# the platform's delay cells (HB*xp67, barred by the platform's dont-use
# list) free for it. Only new and resized cells move: every other placed
# cell is locked while the legalizer runs. The database is written with the
# new cells placed and the old wires kept, and the new, moved and resized
# cells are listed (eco_shift_hold_cells.txt); the functional repair that
# follows (eco_repair.tcl) routes their nets with its own and checks that
# functional timing holds.
source $::env(SCRIPTS_DIR)/load.tcl
# the port budgets are measured from the propagated clock arrivals
set ::clock_tree_built 1

# time the registers behind the regional clock gates
# In shift mode scan_mode holds each ICG's SE at 1. The kit's ICG models
# give the clock's falling arc only under "(ENA) + (!ENA * SE)", and with
# that condition OpenSTA passes no rising edge through a gate that is held
# open, so the registers behind the six regional gates had no clock in this
# step. Sign-off times them: on run m2's final database, with sign-off's
# parasitics, the slow and fast corners gave a worst shift-mode hold of
# -5.6 ps with the kit's models and -35.3 ps with the condition removed,
# which is sign-off's figure at FF. The step reads run-time copies of the
# sequential libraries without that condition.
source $::env(RTM_FLOW)/common/open_gate_libs.tcl
rtm_open_gate_corners
load_design 5_route.odb shift.sdc
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set_propagated_clock [all_clocks]
# read the constraints again, so that the budgets' mean register arrival
# counts the extracted wires, as sign-off's does
read_sdc $::env(RESULTS_DIR)/shift.sdc

proc rtm_worst_min { } {
  set value [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if { ![string is double -strict $value] } {
    utl::error FLW 9601 "eco shift hold: no worst hold slack"
  }
  return $value
}

# the shift-mode hold misses by startpoint class, for the record
proc rtm_hold_classes { title } {
  set classes {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [get_property $path startpoint]]
    if { [get_ports -quiet $start] == "" } {
      set class registers
    } elseif { [string match ahb_* $start] } {
      set class "AHB ports"
    } elseif { [regexp {^([a-z_]+)} $start -> stem] } {
      set class "port $stem"
    }
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      utl::error FLW 9602 "eco shift hold: no hold slack from $start"
    }
    if { ![dict exists $classes $class] } {
      dict set classes $class [list 0 0.0]
    }
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  }
  puts "eco shift hold: shift-mode hold misses $title"
  if { [dict size $classes] == 0 } {
    puts "  none"
  }
  dict for {class figures} $classes {
    lassign $figures count worst
    puts [format "  %-20s %5d endpoints, worst %.1f ps" $class $count $worst]
  }
}

set before [rtm_worst_min]
rtm_hold_classes before

set origins {}
set masters {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# give the partitions' scan enables a branch of their own, in the first round
source $::env(RTM_FLOW)/rtm_top/scan_en_branch.tcl
set branch_cells [rtm_scan_en_branch 100 BUFx12f_ASAP7_75t_R]

# keep the stitch TX port buffers and the forwarded clocks' cells for the
# window ECO
source $::env(RTM_FLOW)/common/eco_place.tcl
set held [rtm_hold_port_cells {stitch_tx* tx_fwd_clk*}]
# and their nets, so that hold repair buffers none of them
set held_nets {}
foreach inst $held {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

set delay_cells [get_lib_cells $::env(RTM_ECO_HOLD_CELLS)]
if { [llength $delay_cells] == 0 } {
  utl::error FLW 9603 "eco shift hold: no cells match $::env(RTM_ECO_HOLD_CELLS)"
}
set delay_names [lsort -unique [lmap cell $delay_cells {get_name $cell}]]
unset_dont_use $delay_cells
remove_fillers

# Scan paths first: repair_timing mends the endpoints without a functional
# setup check (eco_func_slack.tcl names those with one). Then each other
# endpoint that misses takes delay cells in front of it, within its
# functional setup slack less RTM_SHIFT_SETUP_KEEP ps. In run t12 this
# step's cells on the stitch RX inputs took functional setup to -66.3 ps.
set margin $::env(RTM_SHIFT_HOLD_MARGIN)
set setup_keep $::env(RTM_SHIFT_SETUP_KEEP)
set ::rtm_delay_prefix eco_shift_hold
source $::env(RTM_FLOW)/common/shift_delay.tcl
set functional [rtm_functional_room]
set endpoints [rtm_shift_endpoints]
set excluded [get_ports {stitch_tx* tx_fwd_clk*}]
foreach name [dict keys $::held_pins] {
  lappend excluded {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}
foreach pin $endpoints {
  if { [dict exists $functional [get_full_name $pin]] } {
    lappend excluded $pin
  }
}
lappend excluded {*}[all_outputs]
set_false_path -hold -to $excluded
repair_timing -hold -hold_margin $margin -verbose
unset_path_exceptions -hold -to $excluded
puts [format "eco shift hold: scan paths repaired, worst shift-mode hold now %.1f ps" [rtm_worst_min]]
set found [violators $endpoints $margin]
set table [rtm_delay_table $found $delay_names]
lassign [rtm_delay_passes $endpoints $found $functional $table $margin $setup_keep] spent short
rtm_report_misses $endpoints $short "eco shift hold"
# The database keeps the dont-use marks: bar the delay cells again, or the
# functional repair that follows buffers long wires with them (run r1 of
# this step: an HB1xp67 drove a 170 um net at 0.78 ns of slew).
set_dont_use $delay_cells
rtm_legalize_changed $masters
rtm_release $held
rtm_release $held_nets
set after [rtm_worst_min]
rtm_hold_classes after

set changed [lsort -unique [concat [rtm_changed_cells $origins $masters] $branch_cells]]
set stream [open $::env(RESULTS_DIR)/eco_shift_hold_cells.txt w]
puts $stream "# written by flow/rtm_top/eco_shift_hold.tcl: cells new, moved or resized"
foreach name $changed {
  puts $stream $name
}
close $stream
puts [format "eco shift hold: shift-mode worst hold %.1f ps before, %.1f ps after (wires of new nets not extracted), %d cells new, moved or resized" \
  $before $after [llength $changed]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
