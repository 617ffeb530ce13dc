proc flop_instances { } {
  set insts {}
  foreach cell [all_registers -cells -edge_triggered] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return $insts
}

# copy letter (a, b, c) or empty for shared logic, from the hierarchical name
proc copy_of { name } {
  set name [string map {\\ ""} $name]
  set groups [lrange [regexp -inline $::env(COPY_REGEXP) $name] 1 end]
  foreach copy $groups {
    if { $copy ne "" } {
      return [string map {0 a 1 b 2 c} $copy]
    }
  }
  return ""
}

# register group inside a copy, or empty for the copy's own state
proc group_of { name } {
  set name [string map {\\ ""} $name]
  if { [info exists ::env(GROUP_REGEXP)] && [regexp $::env(GROUP_REGEXP) $name -> group] } {
    return $group
  }
  return ""
}

proc make_fence { name boxes insts } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

proc cell_area { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
  return $area
}
