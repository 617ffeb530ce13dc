# partitions in a row along the south edge, each channel's fifo stack above its partition
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set width $::env(PARTITION_WIDTH)
set height $::env(PARTITION_HEIGHT)
set margin $::env(PARTITION_MARGIN)
set pitch [expr { $width + $::env(PARTITION_CHANNEL) }]
set arm_bottom [expr { $margin + $height }]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [$master getName] eq "sched_channel" } {
    regexp {u_channel([0-9]+)} $name -> channel
    place_macro -macro_name [$inst getName] -location [list [expr { $margin + $channel * $pitch }] $margin] \
      -orientation R0 -exact
    $inst setPlacementStatus FIRM
    continue
  }

  # 256x32 with pins south under the 256x16 with pins north, back to back, the lower strip below them
  # The two stand a row apart: each kit SRAM draws Metal2 and n-well within 0.03 um of its edge, and with
  # their backs touching the deck found Metal2 and n-well spacing errors all along the joint.
  regexp {u_fifo([0-9]+)} $name -> channel
  set sram_width [expr { [$master getWidth] / double($dbu) }]
  set sram_height [expr { [$master getHeight] / double($dbu) }]
  set x [expr { 0.48 * round(($margin + $channel * $pitch + ($width - $sram_width) / 2) / 0.48) }]
  set middle [expr { 3.78 * round(($arm_bottom + $::env(LOWER_STRIP) + $sram_height) / 3.78) }]
  if { [string match *256x32* [$master getName]] } {
    place_macro -macro_name [$inst getName] -location [list $x [expr { $middle - $sram_height }]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr { $middle + 3.78 }]] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
