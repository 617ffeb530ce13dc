# timing eco on a routed database: ECO_ODB in, ECO_OUT out, parasitics from ECO_SPEF_<CORNER>
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] [file rootname [file tail $::env(ECO_ODB)]].sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
set_propagated_clock [all_clocks]

# Neighbours are left free to move, because with every placed cell locked the legalizer found no site for the
# hold buffers beside the top's port registers (DPL-0036). Cells that move get their nets routed again below.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# hold only: setup repair here rebuffers from global routes, which a routed database no longer has (RSZ-0074)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
