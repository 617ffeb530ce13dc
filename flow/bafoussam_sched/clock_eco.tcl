# clock padding of early port registers, and clock leaves near the clock slew limit split, on a routed database:
# ECO_ODB and its parasitics ECO_SPEF in, ECO_OUT and its parasitics out, the level's flow constraints in ECO_SDC
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW_DIR)/common/eco_common.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_corner_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# A gate whose registers spread over more than a column hangs on its trunk's root through a wide buffer, and the
# clock stage pads it against the trunk on placement parasitics. The routed spine is slower than that estimate
# and the wide branch is not, so the gate's registers come early (the status hold registers about 0.55 ns
# before the controller clock's mean arrival). Only their port registers are padded here, to the mean arrival of
# their clock. Padded as a whole, the group moved the register nearest the mean arrival of scan_clk, from which
# mode shift counts its port budgets, so the tag inputs needed hold buffers in shift that cost them setup in
# mode fast.
set corner slow
set block [ord::get_db_block]

proc loads_of { driver } {
  return [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
}

proc output_of { cell } {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc driver_pin { net } {
  return [get_pins -of_objects $net -filter "direction == output"]
}

proc sinks_below { driver through } {
  set found {}
  foreach pin [loads_of $driver] {
    set cell [get_cells -of_objects $pin]
    if { [regexp "^sg13g2_($through)" [get_property $cell ref_name]] } {
      lappend found {*}[sinks_below [output_of $cell] $through]
    } else {
      lappend found $pin
    }
  }
  return $found
}

# {clock ns} at a register's clock pin, scan_clk aside
proc arrivals { pin } {
  global corner
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if { $clock ne "scan_clk" } {
      dict set found $clock [expr { [dict get $corners $corner] * 1e9 }]
    }
  }
  return $found
}

proc mean_arrival { clock } {
  global corner
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr { [dict get $means $corner] * 1e9 }]
}

# a register whose data or scan input a port reaches, or whose output reaches a port
proc at_port { clock_pin } {
  set cell [get_cells -of_objects $clock_pin]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [regexp {/(D|SCD)$} [get_full_name $pin]] } {
      lappend inputs $pin
    }
  }
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if { [$pin is_top_level_port] && ![sta::is_clock_src $pin] } {
      return 1
    }
  }
  foreach pin [get_fanout -from [output_of $cell] -flat -endpoints_only] {
    if { [$pin is_top_level_port] } {
      return 1
    }
  }
  return 0
}

# {register clock pin {clock ns before its mean}} for the port registers behind the wide gates
proc early_registers { } {
  sta::worst_slack_cmd max
  set found {}
  foreach wide [get_cells -quiet mc_clk_wide] {
    foreach gate [sinks_below [output_of $wide] {buf|dlygate}] {
      if { [get_property [get_cells -of_objects $gate] ref_name] ne "sg13g2_slgcp_1" } {
        continue
      }
      # antenna diodes that repair put on the gated net are sinks without an output, and are left out
      set registers [lmap pin [sinks_below [output_of [get_cells -of_objects $gate]] {buf|inv|dlygate}] {
        if { [llength [output_of [get_cells -of_objects $pin]]] == 0 } {
          continue
        }
        set pin
      }]
      set clock [lindex [dict keys [arrivals [lindex $registers 0]]] 0]
      set mean [mean_arrival $clock]
      set times [lmap register $registers { dict get [arrivals $register] $clock }]
      utl::report [format "%s: %d registers on %s, %.3f ns before its mean arrival" [get_full_name $gate] \
        [llength $times] $clock [expr { $mean - [tcl::mathop::+ {*}$times] / [llength $times] }]]
      foreach register $registers time $times {
        if { [at_port $register] } {
          utl::report [format "port register %s: %.3f ns before the mean" [get_full_name $register] \
            [expr { $mean - $time }]]
          dict set found [get_full_name $register] [list $clock [expr { $mean - $time }]]
        }
      }
    }
  }
  return $found
}

set pads [early_registers]

# ring clock's gates
# Mode shift holds every port register to 1.2 ns of the mean arrival of scan_clk over all of them, most of which
# sit at the controller clock's 5.1 ns. ring_clk's wide buffer feeds only the status take gate, whose destination
# registers, all at ports, came 1.29 ns before that mean (2.83 ns at the slow corner, against 3.43 ns for the
# ring clock's registers). The gate's clock input is padded to the ring clock's mean arrival instead, one chain
# for the group, which leaves mode shift's reference register among the controller clock's.
foreach wide [get_cells -quiet ring_clk_wide] {
  foreach gate [sinks_below [output_of $wide] {buf|dlygate}] {
    if { [get_property [get_cells -of_objects $gate] ref_name] ne "sg13g2_slgcp_1" } {
      continue
    }
    set registers [lmap pin [sinks_below [output_of [get_cells -of_objects $gate]] {buf|inv|dlygate}] {
      if { [llength [output_of [get_cells -of_objects $pin]]] == 0 } {
        continue
      }
      set pin
    }]
    set clock [lindex [dict keys [arrivals [lindex $registers 0]]] 0]
    set times [lmap register $registers { dict get [arrivals $register] $clock }]
    set early [expr { [mean_arrival $clock] - [tcl::mathop::+ {*}$times] / [llength $times] }]
    utl::report [format "%s: %d registers on %s, %.3f ns before its mean arrival" [get_full_name $gate] \
      [llength $times] $clock $early]
    if { $early > 0 } {
      dict set pads [get_full_name $gate] [list $clock $early]
    }
  }
}

# padding
# Steps are the clock stage's delays at the slow corner, each cell driving the next, to within half the finest.
remove_fillers
global_route -start_incremental
set before [eco_placement]

set count 0
dict for {register entry} $pads {
  lassign $entry clock left
  set load [get_pins $register]
  foreach {cell step} {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.30 sg13g2_buf_2 0.12} {
    while { $left > $step - 0.06 } {
      incr count
      set name clock_eco_pad_$count
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr { $x / double($dbu) - 3 }] [expr { $y / double($dbu) }]]
      set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
        -location $location -buffer_name $name -net_name ${name}_net]
      [sta::sta_to_db_inst $inst] rename $name
      [[[sta::sta_to_db_inst $inst] getFirstOutput] getNet] rename ${name}_net
      set load [get_pins -of_objects $inst -filter "direction == input"]
      set left [expr { $left - $step }]
    }
  }
}
utl::report "clock padding cells: $count"

# clock slew
# Sign-off holds register clock pins to 150 ps at the typical corner, where the status leaves read 0.84 of their
# slow-corner slew (152 ps typical and 182 ps slow on the worst hold register leaf, a buf_16 with 15 sinks spread
# along its column). A leaf whose slowest register pin passes 160 ps at the slow corner here (about 135 ps typical)
# is split in two by location, each half behind a buffer of its own at its centre. Both halves gain the same
# stage, and the hold rounds after this one time the new arrivals. The cut goes at the widest gap between sinks
# along the leaf's longer side, diodes included: halves of equal count had put a status register 1,300 um from its
# half's buffer (0.213 ns at the slow corner after the split).
set clock_slew_limit 0.160
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { [llength [output_of $cell]] == 0 || [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $clock_slew_limit } {
    continue
  }
  dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
}
set split 0
foreach name [dict keys $leaves] {
  set net [get_nets $name]
  set sinks {}
  set registers 0
  foreach pin [loads_of [driver_pin $net]] {
    set register [expr { [llength [output_of [get_cells -of_objects $pin]]] > 0 }]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend sinks [list $pin $x $y $register]
    incr registers $register
  }
  if { $registers < 2 } {
    utl::warn FLW 1 "clock leaf $name over the slew limit has fewer than two registers, left as it is"
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sinks [lsort -real -index $axis $sinks]
  set half 0
  set widest -1
  set west 0
  for { set index 1 } { $index < [llength $sinks] } { incr index } {
    incr west [lindex $sinks [expr { $index - 1 }] 3]
    set gap [expr { [lindex $sinks $index $axis] - [lindex $sinks [expr { $index - 1 }] $axis] }]
    if { $west > 0 && $west < $registers && $gap > $widest } {
      set widest $gap
      set half $index
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach part [list [lrange $sinks 0 [expr { $half - 1 }]] [lrange $sinks $half end]] {
    incr split
    set x [expr { [tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / double([llength $part]) / $dbu }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / double([llength $part]) / $dbu }]
    set buffer clock_eco_split_$split
    set inst [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins [lmap sink $part { lindex $sink 0 }] \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net]
    [sta::sta_to_db_inst $inst] rename $buffer
    [[[sta::sta_to_db_inst $inst] getFirstOutput] getNet] rename ${buffer}_net
    [[[sta::sta_to_db_inst $inst] getFirstOutput] getNet] setSigType CLOCK
  }
  utl::report "clock leaf $name split in two ([llength $sinks] sinks)"
}
utl::report "clock split buffers: $split"
detailed_placement

eco_finish $before

# arrivals on the new parasitics
read_corner_spef [file rootname $::env(ECO_OUT)].spef
early_registers
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $clock_slew_limit } {
    utl::report [format "clock pin %s still at %.3f ns" [get_full_name $pin] $slew]
  }
}

