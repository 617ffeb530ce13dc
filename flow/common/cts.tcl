# port budgets follow the built tree, so the constraints are read again with propagated clocks before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair only runs when the worst slack is within its reach, since deeper misses come from the logic depth
repair_timing_helper -hold
if { [sta::worst_slack_cmd max] > -1e-9 } {
  repair_timing_helper -setup
} else {
  utl::warn FLW 10 "setup repair skipped, worst slack [format %.2f [expr { [sta::worst_slack_cmd max] * 1e9 }]] ns"
}
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
