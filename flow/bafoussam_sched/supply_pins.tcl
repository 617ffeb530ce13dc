# supply pins over the partitions
# The chip feeds the top's TopMetal1 supply pins from its TopMetal2 straps. Over a partition the top draws no strap,
# since the abstract blocks TopMetal1, so the partition's own 2.2 um straps carried its whole current down from
# their north ends, and the top's static drop reached 1.21% at the partitions' middle. Each partition supply pin on
# TopMetal1 is therefore also a top supply pin, at its own width and length, where the chip's straps can feed it.
# The pins add no metal and route nothing, so they go in after routing, on ECO_ODB, written back to ECO_OUT.
read_db $::env(ECO_ODB)

source $::env(PROJECT_FLOW_DIR)/bafoussam_sched/partition_pins.tcl
set layer [[[ord::get_db] getTech] findLayer TopMetal1]

set added 0
foreach shape [partition_supply_pins $layer] {
  lassign $shape net x0 y0 x1 y1
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    utl::error FLW 11 "[$net getName] has no top supply pin"
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  incr added
}
if { $added == 0 } {
  utl::error FLW 12 "no partition supply pin on TopMetal1"
}
utl::report "partition supply pins made top supply pins: $added"
write_db $::env(ECO_OUT)
