# procedures that every ECO round shares: the placement before the round, and the round's end, which routes the
# nets of new, resized or moved cells again, repairs antennas, fills, and writes ECO_OUT and its parasitics

# each cell's master and location, to find what the round changed
proc eco_placement {} {
  set placement [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placement [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  return $placement
}

# detailed routing of the round's new and reopened nets, then antenna repair.
# A level whose route was stopped before it converged (make route-stop) holds thousands of violations, which the
# router's full schedule would take hours to work through in every round. ECO_ROUTE_END_ITER then ends each
# detailed route after that pass, and ECO_SKIP_ANTENNAS=1 leaves antennas to the report, as the route-stop stage
# does, since each diode round legalizes the placement again (route_chunk.tcl). A converged route sets neither.
proc eco_route { drc } {
  set args [list -output_drc $drc -verbose 1]
  if { [info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne "" } {
    lappend args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
  }
  detailed_route {*}$args
  if { [info exists ::env(ECO_SKIP_ANTENNAS)] && $::env(ECO_SKIP_ANTENNAS) } {
    utl::report "eco: antenna repair skipped, the route was stopped with violations left"
    check_antennas
    return
  }
  # new buffers on long nets can break antenna rules again
  set rounds 0
  while { [check_antennas] && $rounds < 5 } {
    repair_antennas
    detailed_route {*}$args
    incr rounds
  }
}

# the round's end, after its detailed placement, given the placement from before the round
proc eco_finish { before } {
  # nets on new, resized or moved cells are routed again
  foreach inst [[ord::get_db_block] getInsts] {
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
  eco_route [file join $::env(REPORTS_DIR) [file rootname [file tail $::env(ECO_OUT)]]_drc.rpt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  write_db $::env(ECO_OUT)

  # Extraction goes last, because it leaves segments in the database that the detailed router rejects (DRT-1010).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file rootname $::env(ECO_OUT)].spef
}
