# one chunk of detailed routing: ROUTE_CHUNK_IN in, passes up to ROUTE_CHUNK_END, ROUTE_CHUNK_OUT out. The router
# keeps the wires of a routed database and works on its violations, so each chunk resumes where the last ended.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHUNK_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ROUTE_CHUNK_END) -verbose 1 \
  -drc_report_iter_step 5]
log_cmd detailed_route {*}$route_args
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

if { $violations > 0 && !$::env(ROUTE_CHUNK_LAST) } {
  exit
}

# antennas and the stage's database, as the flow's own detailed routing step ends. A route stopped with violations
# left (ROUTE_CHUNK_SKIP_ANTENNAS=1) keeps its antenna violations and only reports them: on the partition, after
# pass 6, each diode round legalized the placement again, and the router's first passes, which leave routed nets
# alone, then ended at 43,221 violations after one round and 68,773 after two, against 19,055 before.
set repair_antennas_iters 1
if { [info exists ::env(ROUTE_CHUNK_SKIP_ANTENNAS)] && $::env(ROUTE_CHUNK_SKIP_ANTENNAS) } {
  utl::report "route chunk: antenna repair skipped, the route stops with violations left"
} else {
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  while { [check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr repair_antennas_iters
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
