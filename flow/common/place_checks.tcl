# the placed database must have every supply joined and every endpoint constrained
set block [ord::get_db_block]
global_connect

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  utl::error FLW 6 "$floating supply pins are not connected"
}

# cells join the rails only once they are legal, so the grid is traced after detailed placement
if { ![info exists ::place_checks_global] } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      check_power_grid -net [$net getName]
    }
  }
}

set report [file join $::env(REPORTS_DIR) 3_setup_check.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set handle [open $report]
set text [read $handle]
close $handle
if { [regexp -line {^.*(unconstrained|unclocked).*$} $text line] } {
  utl::error FLW 7 "check_setup: $line"
}
