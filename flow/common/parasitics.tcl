# wire parasitics of placement and global route, at each corner as sign-off scales its extraction
# Sign-off scales every extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The
# platform's per-layer values are set again at each corner with that scale, so that repair before the detailed
# route works against the loads that sign-off reads. On the partition's first route of the repaired RTL, the
# flow's estimate after the tree gave -0.09 ns and sign-off's reading of the routed layout -2.86 ns.
set ::corner_scales [dict create slow 1.12 fast 0.88]

foreach command {set_layer_rc set_wire_rc} {
  rename $command platform_$command
  proc $command {args} [string map [list @command@ $command] {
    if {![info exists ::env(CORNERS)] || $::env(CORNERS) eq ""} {
      platform_@command@ {*}$args
      return
    }
    foreach corner $::env(CORNERS) {
      set scale [expr {[dict exists $::corner_scales $corner] ? [dict get $::corner_scales $corner] : 1.0}]
      set scaled $args
      foreach key {-capacitance -h_capacitance -v_capacitance} {
        set index [lsearch -exact $scaled $key]
        if {$index >= 0} {
          incr index
          lset scaled $index [expr {[lindex $scaled $index] * $scale}]
        }
      }
      platform_@command@ {*}$scaled -corner $corner
    }
  }]
}

source $::env(PLATFORM_DIR)/setRC.tcl

foreach command {set_layer_rc set_wire_rc} {
  rename $command ""
  rename platform_$command $command
}
