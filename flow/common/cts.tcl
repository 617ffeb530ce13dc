# port budgets follow the built tree, so the constraints are read again with propagated clocks before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup first, bounded by the level's TNS_END_PERCENT and pass count, then hold on the repaired paths
repair_timing_helper -setup -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing_helper -hold
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
