# instance outlines of a placed database, by kind, for layout_picture.py
set db_file $::env(ODB)
set out_file $::env(BOXES)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $out_file w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { ![$inst isPlaced] || [$master isFiller] || [string match "*TAPCELL*" [$master getName]] } {
    continue
  } elseif { [regexp {(?:^|/)u_(?:[a-z_]+_)?([abc])/} $name -> copy] && [$master isSequential] } {
    set kind copy_$copy
  } elseif { [$master isSequential] } {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
