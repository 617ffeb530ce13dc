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
# a level may name pins that check_setup cannot see constrained, each with its reason in the level's config.mk
set exempt {}
if { [info exists ::env(UNCONSTRAINED_EXEMPT)] } {
  set exempt $::env(UNCONSTRAINED_EXEMPT)
}
set listed {}
set heading ""
set expected 0
foreach line [concat [split $text "\n"] {""}] {
  if { [regexp {^Warning: There (?:are|is) ([0-9]+) (?:unconstrained|unclocked)} $line -> count] } {
    set heading $line
    incr expected $count
    continue
  }
  if { $heading ne "" && [regexp {^  (\S+)$} $line -> pin] } {
    if { [lsearch -exact $exempt $pin] < 0 } {
      utl::error FLW 7 "check_setup: $heading $pin"
    }
    lappend listed $pin
    continue
  }
  set heading ""
}
if { [llength $listed] != $expected } {
  utl::error FLW 12 "check_setup: $expected pins announced, [llength $listed] read"
}
if { [llength $listed] > 0 } {
  utl::warn FLW 11 "check_setup: exempt by the level's configuration: $listed"
}
