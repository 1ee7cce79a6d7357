# SLVT share

set limit 25.0
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc load_block { name } {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL: $name does not name a readable database"
    exit 1
  }
  set path $::env($name)
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] || [$db getChip] == "NULL" } {
    puts "FAIL: cannot read $path"
    exit 1
  }
  puts "slvt_share: [[[$db getChip] getBlock] getName] from $path"
  return [[$db getChip] getBlock]
}

# Cells of these LEF classes, and any cell with supply pins only (decap,
# fill), are physical-only and not counted.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc physical_only { master } {
  if { [$master getType] in $::physical_types } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

# Return {vt {RVT LVT SLVT} cells n excluded {master count} macros {master count}}.
proc count_cells { block } {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  set excluded {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      dict incr macros $name
      continue
    }
    if { [physical_only $master] } {
      dict incr excluded $name
      continue
    }
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag] } {
      fail "[$block getName]: cannot tell the threshold of [$inst getName] ($name)"
      continue
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
  }
  return [list $counts $excluded $macros]
}

proc share { counts } {
  set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  if { $total == 0 } {
    return 0.0
  }
  return [expr {100.0 * [dict get $counts SLVT] / $total}]
}

# count each level
set channel [load_block RTM_CHANNEL_DB]
set top [load_block RTM_TOP_DB]
if { [$channel getName] != "rtm_channel" || [$top getName] != "rtm_top" } {
  puts "FAIL: expected rtm_channel and rtm_top, read [$channel getName] and [$top getName]"
  exit 1
}
lassign [count_cells $channel] channel_counts channel_excluded channel_macros
lassign [count_cells $top] top_counts top_excluded top_macros
set copies [expr {[dict exists $top_macros rtm_channel] ? [dict get $top_macros rtm_channel] : 0}]
if { $copies != 4 } {
  puts "FAIL: rtm_top holds $copies rtm_channel instances, not 4"
  exit 1
}

# add the four copies to the top
set block_counts {}
foreach vt {RVT LVT SLVT} {
  dict set block_counts $vt [expr {[dict get $top_counts $vt] + $copies * [dict get $channel_counts $vt]}]
}

# print the table
puts ""
puts "SLVT share of standard cells, limit $limit%"
puts [format "%-34s %9s %9s %9s %9s %8s  %s" level cells RVT LVT SLVT SLVT result]
foreach label [list rtm_channel rtm_top "block (rtm_top + $copies x rtm_channel)"] \
    counts [list $channel_counts $top_counts $block_counts] {
  set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  if { $total == 0 } {
    fail "$label has no standard cell"
    continue
  }
  set value [share $counts]
  set verdict [expr {$value <= $limit ? "ok" : "FAIL"}]
  puts [format "%-34s %9d %9d %9d %9d %7.1f%%  %s" $label $total [dict get $counts RVT] \
    [dict get $counts LVT] [dict get $counts SLVT] $value $verdict]
  if { $value > $limit } {
    fail "$label: SLVT share [format %.1f $value]% above $limit%"
  }
}

# list what was left out
puts ""
foreach level {rtm_channel rtm_top} excluded [list $channel_excluded $top_excluded] \
    macros [list $channel_macros $top_macros] {
  set names {}
  dict for {name count} $excluded {
    lappend names "$name $count"
  }
  puts "slvt_share: $level physical-only, not counted: [expr {[llength $names] ? [join [lsort $names] {, }] : {none}}]"
  set names {}
  dict for {name count} $macros {
    lappend names "$name $count"
  }
  puts "slvt_share: $level macros, not counted: [expr {[llength $names] ? [join [lsort $names] {, }] : {none}}]"
}

if { $failures > 0 } {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
