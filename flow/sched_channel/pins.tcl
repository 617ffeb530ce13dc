# dfi on the south edge, every other port on the north edge beside the sram
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set sram_west [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set sram_west [expr { min($sram_west, [[$inst getBBox] xMin]) }]
  }
}
set north_start [expr { [$die xMin] / double($dbu) + 10 }]
set north_end [expr { $sram_west / double($dbu) - 10 }]

set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match dfi_* $name] } {
    lappend south_pins $name
  } else {
    lappend north_pins $name
  }
}

set_io_pin_constraint -region "top:$north_start-$north_end" -pin_names $north_pins
set_io_pin_constraint -region "bottom:*" -pin_names $south_pins
