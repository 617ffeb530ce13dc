# queue sram in the north-east corner, pins facing south to the queue logic
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set x [expr { ([$core xMax] - [$master getWidth]) / double($dbu) }]
  set y [expr { ([$core yMax] - [$master getHeight]) / double($dbu) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
