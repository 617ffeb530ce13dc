proc location { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc input_of { inst } {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

proc output_of { inst } {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

proc loads_of { driver } {
  return [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
}

# insert_buffer appends a number to both names. A net named as an instance would read a parasitic node
# (net:1) as a pin of that instance.
proc buffer { cell loads location name } {
  set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location $location -buffer_name $name -net_name ${name}_net]
  [sta::sta_to_db_inst $inst] rename $name
  [[[sta::sta_to_db_inst $inst] getFirstOutput] getNet] rename ${name}_net
  return $inst
}

# evenly spaced, inserted from the load backwards
proc repeaters { load from to count name } {
  lassign $from x0 y0
  lassign $to x1 y1
  for { set index $count } { $index >= 1 } { incr index -1 } {
    set share [expr { double($index) / ($count + 1) }]
    set location [list [expr { $x0 + ($x1 - $x0) * $share }] [expr { $y0 + ($y1 - $y0) * $share }]]
    set load [input_of [buffer sg13g2_buf_16 $load $location ${name}_$index]]
  }
  return $load
}

# Balanced trunk from a test mux to a tap in each channel column. Every tap has the same wire length and buffer
# count, since the spine runs to the middle of the four columns and then splits twice. A tap drives a leaf
# buffer for the column's registers and macros, a gate buffer for its clock gates and a feed buffer for the
# partition, which are padded apart once the leaf trees exist. A clock gate whose registers spread over more
# than a column is driven from the root instead. Returns the leaf and gate buffers.
proc trunk { root_net name clock reference trunk_y columns spacing } {
  set sinks [dict create]
  set wide {}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    set x [lindex [location $pin] 0]
    set distances [lmap column $columns { expr { abs($x - $column) } }]
    set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] eq "sg13g2_slgcp_1" } {
      set spread [lmap load [loads_of [output_of $cell]] { lindex [location $load] 0 }]
      set pitch [expr { [lindex $columns 1] - [lindex $columns 0] }]
      if { [tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread] > $pitch } {
        lappend wide [get_full_name $cell]
      } else {
        dict lappend sinks "$column gates" $pin
      }
    } elseif { [get_property $cell ref_name] eq $::partition_master } {
      dict lappend sinks "$column feed" $pin
    } else {
      dict lappend sinks "$column leaf" $pin
    }
  }
  lappend ::clock_trunks $name $clock $reference [get_full_name $root_net] $wide

  # taps
  # The tree builder skips a net whose driver it takes for one of its own buffers, as it does any cell from
  # insert_buffer, so the leaf and gate buffers are marked as netlist cells.
  set drivers {}
  set taps {}
  foreach x $columns {
    set column [llength $taps]
    set branches {}
    foreach kind {leaf gates feed} offset {8 16 -30} {
      if { ![dict exists $sinks "$column $kind"] } {
        continue
      }
      set branch [buffer sg13g2_buf_16 [dict get $sinks "$column $kind"] [list $x [expr { $trunk_y + $offset }]] \
        ${name}_${kind}_$column]
      if { $kind ne "feed" } {
        [sta::sta_to_db_inst $branch] setSourceType NETLIST
        lappend drivers $branch
      }
      lappend branches [input_of $branch]
    }
    if { [llength $branches] } {
      lappend taps [buffer sg13g2_buf_16 $branches [list $x $trunk_y] ${name}_tap_$column]
    } else {
      lappend taps ""
    }
  }

  # branches and spine
  set west [expr { ([lindex $columns 0] + [lindex $columns 1]) / 2 }]
  set east [expr { ([lindex $columns 2] + [lindex $columns 3]) / 2 }]
  set middle [expr { ($west + $east) / 2 }]
  set root [location [get_pins -of_objects $root_net -filter "direction == output"]]
  set column_count [expr { int(ceil(max($west - [lindex $columns 0], [lindex $columns 3] - $east) / $spacing)) - 1 }]
  set half_count [expr { int(ceil(($east - $west) / 2 / $spacing)) - 1 }]
  set spine_length [expr { abs($middle - [lindex $root 0]) + abs($trunk_y - [lindex $root 1]) }]
  set spine_count [expr { int(ceil($spine_length / $spacing)) - 1 }]

  # a half without registers, as the ring's on the east side, gets no branch
  set halves {}
  foreach side {west east} center [list $west $east] first {0 2} {
    set loads {}
    foreach column [list $first [expr { $first + 1 }]] {
      if { [lindex $taps $column] ne "" } {
        lappend loads [repeaters [input_of [lindex $taps $column]] [list $center $trunk_y] \
          [list [lindex $columns $column] $trunk_y] $column_count ${name}_column_$column]
      }
    }
    if { ![llength $loads] } {
      continue
    }
    set node [buffer sg13g2_buf_16 $loads [list $center $trunk_y] ${name}_$side]
    lappend halves [repeaters [input_of $node] [list $middle $trunk_y] [list $center $trunk_y] $half_count \
      ${name}_$side]
  }
  set node [buffer sg13g2_buf_16 $halves [list $middle $trunk_y] ${name}_middle]
  set spine [repeaters [input_of $node] $root [list $middle $trunk_y] $spine_count ${name}_spine]
  buffer sg13g2_buf_16 $spine $root ${name}_trunk
  if { [llength $wide] } {
    buffer sg13g2_buf_16 [lmap gate $wide { get_pins $gate/CLK }] $root ${name}_wide
  }
  return $drivers
}

# partition latency
# the midpoint of the earliest and the latest register in the slow view
set ::partition_master [get_property [get_cells u_channel0] ref_name]
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) "*/${::partition_master}_slow.lib"]
set file [open $view]
set text [read $file]
close $file
if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> earliest] ||
     ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latest] } {
  error "no clock tree path in $view"
}
set ::partition_latency [expr { ($earliest + $latest) / 2 }]
utl::report "partition latency from $view: $::partition_latency ns"

# columns and strips
set partitions [lmap entry [lsort -real -index 0 [lmap pin [get_pins u_channel*/clk] {
  list [lindex [location $pin] 0] $pin }]] { lindex $entry 1 }]
set columns [lmap pin $partitions { lindex [location $pin] 0 }]
set lower_strip [expr { [lindex [location [lindex $partitions 0]] 1] + 50 }]
set core [[ord::get_db_block] getCoreArea]
set upper_strip [expr { [$core yMax] / double([[ord::get_db_block] getDbUnitsPerMicron]) - 45 }]

# trunks
# Buffers 600 um apart come within 0.05 ns of the fastest spacing on the clock wire at half its slew, about
# 0.43 ns a millimetre at the slow corner.
set ::clock_trunks {}
set mux_output [get_full_name [get_pins -of_objects [get_nets mc_clk_out] -filter "direction == output"]]
set leaf_drivers [trunk [get_nets -of_objects [lindex $partitions 0]] mc_clk mc_fast $mux_output $lower_strip \
  $columns 600]

set test_muxes [get_cells -of_objects [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"]]
set trunk_rows [dict create sys_clk $upper_strip ring_clk [expr { $lower_strip + 30 }]]
foreach test_mux $test_muxes {
  set source [get_full_name [get_nets -of_objects [get_pins -of_objects $test_mux -filter "name == A0"]]]
  if { [dict exists $trunk_rows $source] } {
    lappend leaf_drivers {*}[trunk [get_nets -of_objects [output_of $test_mux]] $source $source \
      [get_full_name [output_of $test_mux]] [dict get $trunk_rows $source] $columns 600]
  }
}

# tree builder
# Only the leaves, the gated nets and the roots ahead of the glitch-free mux are listed, since the builder
# would buffer a trunk again. The latency balancer is off, because it pads every branch of a clock to the
# slowest one of the whole clock, and so is clock net repair, which clones branch buffers beside the trunk.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set trunk_roots [lmap {name clock reference root wide} $::clock_trunks { set root }]
set tree_nets {}
foreach driver [output_of [concat $leaf_drivers $test_muxes $gates]] {
  if { [llength [loads_of $driver]] > 1 && [get_full_name [get_nets -of_objects $driver]] ni $trunk_roots } {
    lappend tree_nets [[sta::sta_to_db_net [get_nets -of_objects $driver]] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -no_insertion_delay -clk_nets [join $tree_nets]]

# padding
# It measures the built leaf trees, so it runs as a trace on the tree builder's command. Insertion is the
# midpoint of early and late arrival, from the sign-off's own helper that the constraints load.
proc insertion { pin clock reference } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set origin [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise 1]
  return [expr { ([dict get $times $clock slow] - [dict get $origin $clock slow]) * 1e9 }]
}

proc sinks_below { driver { through {buf|inv|dlygate} } } {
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

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# delays at the slow corner, each cell driving the next or a branch buffer, to within half the finest step
proc pad { loads amount name } {
  set left $amount
  foreach {cell step} {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.30 sg13g2_buf_2 0.12} {
    while { $left > $step - 0.06 } {
      incr ::clock_pads
      lassign [location [lindex $loads 0]] x y
      set loads [input_of [buffer $cell $loads [list [expr { $x - 3 }] $y] ${name}_pad_$::clock_pads]]
      set left [expr { $left - $step }]
    }
  }
}

# {mean insertion, {gate pin, mean insertion of its registers}} behind a load pin, a partition with its own
# latency
proc branch { load clock reference } {
  set cell [get_cells -of_objects $load]
  set sinks $load
  if { [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]] } {
    set sinks [sinks_below [output_of $cell]]
  }
  set kind [get_property [get_cells -of_objects [lindex $sinks 0]] ref_name]
  if { $kind eq "sg13g2_slgcp_1" } {
    set gates {}
    foreach pin $sinks {
      set registers [sinks_below [output_of [get_cells -of_objects $pin]]]
      dict set gates $pin [mean [lmap register $registers { insertion $register $clock $reference }]]
    }
    return [list [tcl::mathfunc::max {*}[dict values $gates]] $gates]
  }
  if { $kind eq $::partition_master } {
    return [list [expr { [insertion $sinks $clock $reference] + $::partition_latency }] {}]
  }
  return [list [mean [lmap pin $sinks { insertion $pin $clock $reference }]] {}]
}

# The tree builder moves each leaf driver to the middle of its sinks, at times over a macro, so every
# measurement follows a legalization.
proc settle { } {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
}

# Each round pads the gates behind a gate buffer to the latest of them, every branch of every tap to the
# latest branch of the trunk, and the trunk and the wide gates on its root to each other. The targets are
# kept from the first round, since a padded branch that legalization moves would else raise them, and the
# branches are timed from the trunk's first buffer, behind any padding of the trunk as a whole.
proc balance { args } {
  set ::clock_pads 0
  set targets {}
  foreach round {1 2 3} {
    settle
    foreach {name clock reference root wide} $::clock_trunks {
      set times {}
      foreach tap [get_cells ${name}_tap_*] {
        foreach load [loads_of [output_of $tap]] {
          lassign [branch $load $clock ${name}_trunk/A] time gates
          dict for {pin gate_time} $gates {
            pad $pin [expr { $time - $gate_time }] $name
          }
          dict set times $load $time
        }
      }
      if { $round == 1 } {
        dict set targets $name [tcl::mathfunc::max {*}[dict values $times]]
      }
      dict for {load time} $times {
        pad $load [expr { [dict get $targets $name] - $time }] $name
      }

      set entry [get_pins ${name}_trunk/A]
      set times [dict create $entry [expr { [insertion $entry $clock $reference] + [dict get $targets $name] }]]
      foreach gate $wide {
        dict set times [get_pins $gate/CLK] [lindex [branch [get_pins $gate/CLK] $clock $reference] 0]
      }
      if { $round == 1 } {
        dict set targets $name/root [tcl::mathfunc::max {*}[dict values $times]]
      }
      dict for {load time} $times {
        pad $load [expr { [dict get $targets $name/root] - $time }] $name
      }
    }
  }

  # the specification's insertion, set by the partitions' mean, since they hold most of the controller registers
  settle
  lassign $::clock_trunks name clock reference root
  set partitions [lmap pin [get_pins u_channel*/clk] { lindex [branch $pin $clock $reference] 0 }]
  pad [get_pins -of_objects [get_nets $root] -filter "direction == input"] [expr { 5.1 - [mean $partitions] }] \
    ${name}_root

  # summary
  settle
  foreach {name clock reference root wide} $::clock_trunks {
    set times {}
    foreach pin [sinks_below [output_of [get_cells ${name}_trunk]] {buf|inv|dlygate|slgcp}] {
      set time [insertion $pin $clock $reference]
      if { [get_property [get_cells -of_objects $pin] ref_name] eq $::partition_master } {
        set time [expr { $time + $::partition_latency }]
      }
      lappend times $time
    }
    foreach gate $wide {
      foreach pin [sinks_below [output_of [get_cells $gate]]] {
        lappend times [insertion $pin $clock $reference]
      }
    }
    utl::report [format "%s: %d clock pins, insertion %.3f ns mean, %.3f to %.3f ns at the slow corner" $name \
      [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  utl::report "clock padding cells: $::clock_pads"
}
trace add execution clock_tree_synthesis leave balance
