# equal chains cut from one serpentine over the placed flops
source $::env(PROJECT_FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set flops [serpentine [scan_flops]]
if { [llength $flops] == 0 } {
  utl::error FLW 2 "no scan flops to stitch"
}

set per_chain [expr { ([llength $flops] + $chains - 1) / $chains }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [keep_sync_off_end [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]]
  set end [stitch [input_net [$block findBTerm "scan_in\[$chain\]"]] $members]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release $scan_out
  $scan_out connect $end
  utl::report "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
