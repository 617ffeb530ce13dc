# the partitions' abstracts block topmetal1 over their whole area, so pdngen stops the top's straps at each
# partition's halo; every strap that meets a partition supply pin is carried on over the halo onto that pin,
# at the pin's width, which may be narrower than the top's own 4.0 um straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal1]
set overlap [expr { 10 * $dbu }]

source $::env(PROJECT_FLOW_DIR)/bafoussam_sched/partition_pins.tcl

set joined 0
set south_joined 0
foreach pin [partition_supply_pins $layer] {
  lassign $pin net pin_x0 pin_y0 pin_x1 pin_y1 partition_top
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $layer && [$box xMin] <= $pin_x0 && [$box xMax] >= $pin_x1 \
           && [$box yMin] >= $partition_top && [$box yMin] - $partition_top < 4 * $overlap } {
        set strap $box
        break
      }
    }
  }
  if { $strap eq "" } {
    utl::error FLW 8 "no top strap of [$net getName] over a partition at x [expr { $pin_x0 / double($dbu) }]"
  }
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $layer $pin_x0 [expr { $pin_y1 - $overlap }] $pin_x1 [expr { [$strap yMin] + $overlap }] STRIPE
  incr joined

  # The straps' ends under the partition feed only the rails of the port buffer rows, so each is carried up
  # onto the pin above it too.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $layer && [$box xMin] <= $pin_x0 && [$box xMax] >= $pin_x1 \
           && [$box yMax] <= $pin_y0 && $pin_y0 - [$box yMax] < $overlap } {
        odb::dbSBox_create $swire $layer $pin_x0 [$box yMin] $pin_x1 [expr { $pin_y0 + $overlap }] STRIPE
        incr south_joined
        break
      }
    }
  }
}
utl::report "partition supply pins joined to the top grid: $joined, to the port buffer rows: $south_joined"
