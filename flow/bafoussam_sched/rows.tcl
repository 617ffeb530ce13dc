source $::env(PROJECT_FLOW_DIR)/common/rows.tcl

# port buffer rows
# The two lowest rows run the whole length of the leg, under the partitions in their south margin and through the
# channels, where they hold the dfi port buffers. Their rails meet the grid's straps in the channels and, under the
# partitions, the straps' ends, which partition_power.tcl joins to the partitions' own straps. The rows end
# 2.44 um under the partitions, which keeps their pins reachable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set leg_end [expr { round([lindex $::env(NOTCH_AREA) 0] * $dbu) }]
set partition_bottom [expr { round($::env(PARTITION_MARGIN) * $dbu) }]

for { set index 0 } { $index < 2 } { incr index } {
  set y [expr { [$core yMin] + $index * round(3.78 * $dbu) }]
  set template ""
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == $y && [lindex [$row getOrigin] 0] < $leg_end } {
      set template $row
    }
  }
  if { $template eq "" } {
    utl::error FLW 20 "no row at y [expr { $y / double($dbu) }] in the leg"
  }
  set site [$template getSite]
  set orient [$template getOrient]
  if { $y + [$site getHeight] > $partition_bottom } {
    utl::error FLW 21 "port buffer row $index does not fit under the partitions"
  }

  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == $y && [lindex [$row getOrigin] 0] < $leg_end } {
      odb::dbRow_destroy $row
    }
  }
  set sites [expr { ($leg_end - [$core xMin]) / [$site getWidth] }]
  odb::dbRow_create $block "port_buffer_row_$index" $site [$core xMin] $y $orient HORIZONTAL $sites [$site getWidth]
}
