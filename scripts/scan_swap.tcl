# Scan flop swap

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold. Both cells give
# QN = !D in function, so no inverter is needed on the data path. In shift
# the SDFH gives QN = !SI, so each stage of a chain inverts.
#
# SE goes to the scan_en port. SI is tied to the flop's own QN until the
# chains are stitched: every SI pin is then driven without tie cells or a
# net that spans the block, and the stitching step only moves SI pins.

set block [ord::get_db_block]
set db [ord::get_db]

# find the enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 9101 "scan swap: port scan_en not found"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# collect the flops first, since the loop below edits the instance list
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
puts "scan swap: [llength $flops] DFFHQN flops found"

# swap each flop into a new scan instance with the same name
set swapped 0
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 9102 "scan swap: master $scan_name not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set output_net [dict get $nets QN]
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $output_net
  if { $status != "NONE" && $status != "UNPLACED" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# check that no plain flop is left
set left 0
set scan_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFFHQN* $master_name] } {
    incr left
  }
  if { [string match SDFH* $master_name] } {
    incr scan_count
  }
}
if { $left > 0 } {
  utl::error FLW 9103 "scan swap: $left DFFHQN flops left"
}
puts "scan swap: $swapped flops swapped, $scan_count SDFH flops in the design"
