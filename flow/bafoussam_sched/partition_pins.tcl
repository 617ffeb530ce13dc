# {net x0 y0 x1 y1 top} for every partition supply pin shape on layer, in the top's coordinates, where top is the
# partition's north edge
proc partition_supply_pins { layer } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "sched_channel" } {
      continue
    }
    if { [$inst getOrient] ne "R0" } {
      utl::error FLW 9 "[$inst getName] is not R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [$geometry getTechLayer] eq $layer } {
            lappend found [list $net [expr { $origin_x + [$geometry xMin] }] [expr { $origin_y + [$geometry yMin] }] \
              [expr { $origin_x + [$geometry xMax] }] [expr { $origin_y + [$geometry yMax] }] $top]
          }
        }
      }
    }
  }
  return $found
}
