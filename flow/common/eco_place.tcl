# ECO placement helpers

# hold the cells on the nets of the ports that match one of the patterns
proc rtm_hold_port_cells { patterns } {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set matched 1
        break
      }
    }
    if { !$matched } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}

# release held cells or nets
proc rtm_release { objects } {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

# legalize with every placed cell of an unchanged master locked
proc rtm_legalize_changed { masters } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# list the cells that are new, moved or resized
proc rtm_changed_cells { origins masters } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $origins $name] && [dict get $origins $name] == [$inst getOrigin] \
      && [dict get $masters $name] == [[$inst getMaster] getName] } {
      continue
    }
    lappend changed $name
  }
  return $changed
}

# each cell's origin and master, for rtm_changed_cells and
# rtm_legalize_changed: {origins masters}
proc rtm_cell_snapshot { } {
  set origins {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set origins [$inst getName] [$inst getOrigin]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [list $origins $masters]
}
