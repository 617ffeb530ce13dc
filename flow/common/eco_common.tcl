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

# parasitics for each corner as sign-off reads them
# The sign-off command extracts with the kit's rules as the flow does, then scales every capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one. Read unscaled, weak drivers on long wires timed up to 0.64 ns better here
# than at sign-off (a clock gate enable on the top). Each corner reads a copy of the file with its scale.
proc read_corner_spef { spef } {
  set scales [dict create slow 1.12 fast 0.88]
  if { ![info exists ::env(CORNERS)] || $::env(CORNERS) eq "" } {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    set scale [expr { [dict exists $scales $corner] ? [dict get $scales $corner] : 1.0 }]
    if { [exec grep -m1 "^\\*C_UNIT" $spef] ne "*C_UNIT 1 PF" } {
      error "read_corner_spef: $spef does not give its capacitance as 1 PF"
    }
    set scaled [file rootname $spef]_$corner.[pid].spef
    exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
    utl::report "parasitics of corner $corner: [file tail $spef], capacitance times $scale"
  }
}

# signal nets named in a detailed-route report
proc violation_nets { drc } {
  set block [ord::get_db_block]
  set nets [dict create]
  set report [open $drc]
  while { [gets $report line] >= 0 } {
    if { ![string match "*srcs:*" $line] } {
      continue
    }
    foreach source [lrange [split [string trim $line] " "] 1 end] {
      if { ![string match "net:*" $source] } {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if { $net eq "NULL" } {
        error "violation_nets: net $name of $drc not in the design"
      }
      if { [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $report
  return [dict values $nets]
}

# The router's last passes can stall on a few markers where the wires already laid leave no other way, as at a
# FIFO's SRAM pins on the top after its antenna rounds (24 markers in every pass from the 32nd to the 40th). The
# nets named in the report lose their wires and are routed again, from new global routes, up to three times.
proc reroute_violations { drc route_args } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set nets [violation_nets $drc]
    if { [llength $nets] == 0 } {
      return 0
    }
    utl::report "reroute round $round: [llength $nets] nets in the router's violations lose their wires"
    global_route -start_incremental
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  set left [llength [violation_nets $drc]]
  utl::report "reroute: nets with violations left after three rounds: $left"
  return $left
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
  reroute_violations $drc $args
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
