# the notch's placement blockage waits until now, because gpl counts a blockage into every fence
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) { expr { round($value * $dbu) } }] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
