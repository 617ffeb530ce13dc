# hold eco on a routed database, with setup sizing after it: ECO_ODB and its parasitics ECO_SPEF in, ECO_OUT and
# its parasitics out, the constraints of ECO_SDC read as one file
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $joined
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 3

# Neighbours are left free to move, because with every placed cell locked the legalizer found no site for the
# hold buffers beside the top's port registers (DPL-0036). Cells that move get their nets routed again below.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# hold first: setup repair here rebuffers from global routes, which a routed database no longer has (RSZ-0074)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold buffers take setup from paths that the electrical round had left inside its margin (a skid counter to a
# partition's request word ended 41 fs short at sign-off), so paths under this margin are sized up again and hold
# is repaired once more on the result.
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_last_gasp \
  -max_passes $::env(SETUP_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement

# nets on new, resized or moved cells are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set drc [file join $::env(REPORTS_DIR) [file rootname [file tail $::env(ECO_OUT)]]_drc.rpt]
detailed_route -output_drc $drc -verbose 1

# hold buffers on long nets can break antenna rules again
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route -output_drc $drc -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)

# Extraction goes last, because it leaves segments in the database that the detailed router rejects (DRT-1010).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_OUT)].spef
