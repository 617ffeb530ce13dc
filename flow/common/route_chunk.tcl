# one chunk of detailed routing: ROUTE_CHUNK_IN in, the router's passes ROUTE_CHUNK_START to ROUTE_CHUNK_END,
# ROUTE_CHUNK_OUT out
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHUNK_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ROUTE_CHUNK_END) -verbose 1 \
  -drc_report_iter_step 5]

# A chunk that starts at pass 0 is the router's own run. A later chunk steps through the router's schedule from
# ROUTE_CHUNK_START on, since a plain run on a routed database starts the schedule again at pass 3 and repeats the
# passes that the chunks before it ran. The schedule is the router's own (its source, with the default costs of
# 8 a route shape and 32 a marker): size, offset, maze iterations, drc, marker and fixed shape costs, marker
# decay, ripup mode (0 drc, 1 all, 2 near drc, 3 incremental) and whether guides are followed. The database keeps
# no violations, and a step in drc mode works only where it knows of one, so a resumed chunk first takes pass 0 as
# the router's own run takes it on a routed database (incremental, routed nets left alone), which finds them.
set schedule {
  {7 0 3 8 0 8 0.95 1 1}
  {7 -2 3 8 8 8 0.95 1 1}
  {7 -5 3 8 8 8 0.95 1 1}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -1 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}
  {7 0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0}
  {7 -6 8 16 32 32 0.95 0 0}
  {7 -3 8 8 32 32 0.95 1 0}
  {7 0 8 32 32 32 0.95 0 0}
  {7 -1 8 32 32 32 0.95 0 0}
  {7 -2 8 32 32 80 0.95 0 0}
  {7 -3 8 32 32 80 0.95 0 0}
  {7 -4 8 32 32 80 0.95 0 0}
  {7 -5 8 8 32 80 0.95 2 0}
  {7 -6 8 32 32 80 0.95 0 0}
  {5 -2 8 8 32 80 0.95 1 0}
  {7 0 8 64 64 80 0.95 0 0}
  {7 -1 8 64 64 80 0.95 0 0}
  {7 -2 8 64 64 80 0.95 0 0}
  {7 -3 8 64 64 80 0.95 0 0}
  {7 -4 8 8 32 400 0.95 2 0}
  {7 -5 8 64 64 400 0.95 0 0}
  {7 -6 8 64 64 400 0.95 0 0}
  {3 -1 8 8 32 400 0.95 1 0}
  {7 0 8 128 128 400 0.95 0 0}
  {7 -1 8 128 128 400 0.95 0 0}
  {7 -2 8 128 128 400 0.95 0 0}
  {7 -3 8 8 32 400 0.95 2 0}
  {7 -4 8 128 128 400 0.95 0 0}
  {7 -5 8 128 128 400 0.95 0 0}
  {7 -6 8 128 128 800 0.99 0 0}
  {3 -2 8 8 32 800 0.99 1 0}
  {7 0 16 128 128 800 0.99 0 0}
  {7 -1 16 128 128 800 0.99 0 0}
  {7 -2 16 8 32 800 0.99 2 0}
  {7 -3 16 128 128 800 0.99 0 0}
  {7 -4 16 128 128 800 0.99 0 0}
  {7 -5 16 128 128 800 0.99 0 0}
  {7 -6 16 128 128 800 0.99 0 0}
}
# A chunk whose ROUTE_CHUNK_END lies below its ROUTE_CHUNK_START runs no pass of the schedule, only the incremental
# pass that finds the violations, and then, as the last chunk, the route's end below (make route-finish).
set start $::env(ROUTE_CHUNK_START)
if { $start == 0 } {
  log_cmd detailed_route {*}$route_args
} else {
  detailed_route {*}$route_args -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  utl::report "route chunk: [drt::detailed_route_num_drvs] violations on the routed database"
  for { set pass $start } { $pass <= $::env(ROUTE_CHUNK_END) } { incr pass } {
    utl::report "route chunk: pass $pass"
    drt::step_dr {*}[lindex $schedule $pass]
    set left [drt::detailed_route_num_drvs]
    utl::report "route chunk: pass $pass left $left violations"
    if { $left == 0 } {
      break
    }
  }
  drt::step_end
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_CHUNK_OUT)

# violations left, from the router's own report
set violations 0
set report [open $drc_report]
while { [gets $report line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
  }
}
close $report
utl::report "route chunk $::env(ROUTE_CHUNK_OUT): $violations violations left"
# the next chunk starts its report afresh, so each chunk keeps a copy of its own
file copy -force $drc_report $::env(REPORTS_DIR)/[file rootname $::env(ROUTE_CHUNK_OUT)]_drc.rpt

if { $violations > 0 && !$::env(ROUTE_CHUNK_LAST) } {
  exit
}

# antennas and the stage's database, as the flow's own detailed routing step ends. A route stopped with violations
# left (ROUTE_CHUNK_SKIP_ANTENNAS=1) keeps its antenna violations and only reports them: on the partition, after
# pass 6, each diode round legalized the placement again, and the router's first passes, which leave routed nets
# alone, then ended at 43,221 violations after one round and 68,773 after two, against 19,055 before.
# A route call on a routed database ends early only once no violation is left. With markers left, each diode
# round's route runs the router's schedule again up to ROUTE_CHUNK_END, pass 17 among them, which rips up every
# net in its windows (45 minutes on the partition), so the routes of the route's end stop after
# ROUTE_FINISH_END_ITER where a level sets it. The nets in the router's violations get new wires only after the
# antenna rounds: taken first, on the partition's 17 markers after pass 24, the 56 nets' new wires left 139
# violations after seven passes.
set finish_args [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 -droute_end_iter \
  [expr { [info exists ::env(ROUTE_FINISH_END_ITER)] ? $::env(ROUTE_FINISH_END_ITER) : $::env(ROUTE_CHUNK_END) }]]
set repair_antennas_iters 1
if { [info exists ::env(ROUTE_CHUNK_SKIP_ANTENNAS)] && $::env(ROUTE_CHUNK_SKIP_ANTENNAS) } {
  utl::report "route chunk: antenna repair skipped, the route stops with violations left"
} else {
  if { [repair_antennas] } {
    detailed_route {*}$finish_args
  }
  while { [check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$finish_args
    incr repair_antennas_iters
  }

  # each diode round's route starts the router's schedule again and can end with markers left
  source $::env(PROJECT_FLOW_DIR)/common/eco_common.tcl
  reroute_violations $drc_report $finish_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
