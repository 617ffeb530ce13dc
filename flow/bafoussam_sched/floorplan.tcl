source $::env(PROJECT_FLOW_DIR)/common/scan_replace.tcl

# notch for the data-path block: no rows and no wires, its placement blockage follows global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) { expr { round($value * $dbu) } }] x0 y0 x1 y1

# rows east of the leg also keep four rows clear of the notch, where pdngen's straps end short of it
set clear [expr { $y1 + round(4 * 3.78 * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= $x0 || [$box yMin] >= $clear } {
    continue
  }
  set site [$row getSite]
  set sites [expr { ($x0 - [$box xMin]) / [$site getWidth] }]
  if { $sites > 0 } {
    lassign [$row getOrigin] x y
    odb::dbRow_create $block "[$row getName]_west" $site $x $y [$row getOrient] HORIZONTAL $sites [$site getWidth]
  }
  odb::dbRow_destroy $row
}

foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
