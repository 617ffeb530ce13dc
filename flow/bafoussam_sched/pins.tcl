# axi north, dfi south under its partition, clocks, resets, ring and test west, tags on the notch's north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

set north {}
set west {}
set tags {}
set dfi [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match axi_* $name] } {
    lappend north $name
  } elseif { [regexp {^dfi([0-9]+)_} $name -> channel] } {
    dict lappend dfi $channel $name
  } elseif { [string match dp* $name] } {
    lappend tags $bterm
  } else {
    lappend west $name
  }
}

set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region left:* -pin_names $west
set pitch [expr { $::env(PARTITION_WIDTH) + $::env(PARTITION_CHANNEL) }]
dict for {channel names} $dfi {
  set start [expr { $::env(PARTITION_MARGIN) + $channel * $pitch + 10 }]
  set end [expr { $start + $::env(PARTITION_WIDTH) - 20 }]
  set_io_pin_constraint -region bottom:$start-$end -pin_names $names
}

# Under the partitions the grid's VSS straps end in a via stack on the port buffer rows' rail at the die's edge,
# and place_pins does not see it, so the dfi pins keep 1 um clear of each.
set excludes {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] <= 0 } {
      lappend excludes -exclude [format "bottom:%.2f-%.2f" [expr { [$box xMin] / double($dbu) - 1 }] \
        [expr { [$box xMax] / double($dbu) + 1 }]]
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]

# place_pins only uses the die's edges, so the tag pins are drawn on the notch's north edge here
set layer [$tech findLayer Metal2]
set half_width [expr { [$layer getWidth] / 2 }]
set length [expr { round(0.5 * $dbu) }]
set step [expr { round(3.84 * $dbu) }]
set x [expr { round(($notch_x0 + 20) * $dbu) }]
set y [expr { round($notch_y1 * $dbu) }]
foreach bterm [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $tags] {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr { $x - $half_width }] $y [expr { $x + $half_width }] [expr { $y + $length }]
  $bpin setPlacementStatus FIRM
  incr x $step
}
