# hold eco on a routed database, with setup sizing after it: ECO_ODB and its parasitics ECO_SPEF in, ECO_OUT and
# its parasitics out, the constraints of ECO_SDC read as one file
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW_DIR)/common/eco_common.tcl
read_db $::env(ECO_ODB)

# A mode's file sets timing_mode for the level's common file, and read_sdc keeps no variable from one file to the
# next, so the files are joined first.
set joined [file rootname $::env(ECO_OUT)]_mode.sdc
set out [open $joined w]
foreach sdc $::env(ECO_SDC) {
  set in [open $sdc]
  puts $out [read $in]
  close $in
}
close $out
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean clock arrival of the built tree, so the parasitics are read ahead of the
# constraints.
read_corner_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $joined
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 3

# Neighbours are left free to move, because with every placed cell locked the legalizer found no site for the
# hold buffers beside the top's port registers (DPL-0036). Cells that move get their nets routed again below.
set before [eco_placement]

remove_fillers
global_route -start_incremental
# hold first: setup repair here rebuffers from global routes, which a routed database no longer has (RSZ-0074)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold buffers take setup from paths that the electrical round had left inside its margin (a skid counter to a
# partition's request word ended 41 fs short at sign-off), so paths under this margin are sized up again and hold
# is repaired once more on the result. ECO_SETUP_MARGIN and ECO_SETUP_SEQUENCE change the margin and the moves for
# the last round of make eco, which times mode fast after the shift rounds (see the Makefile).
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1 }]
set setup_sequence [expr { [info exists ::env(ECO_SETUP_SEQUENCE)] ? $::env(ECO_SETUP_SEQUENCE) : "sizeup,swap" }]
repair_timing -setup -setup_margin $setup_margin -sequence $setup_sequence -skip_last_gasp \
  -max_passes $::env(SETUP_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement

eco_finish $before
