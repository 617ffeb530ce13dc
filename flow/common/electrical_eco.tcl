# slew, capacitance and setup repair on a routed database: ECO_ODB and its parasitics ECO_SPEF in, ECO_OUT and its
# parasitics out, the level's flow constraints in ECO_SDC. It runs ahead of the hold rounds, which then time the
# new buffers on extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW_DIR)/common/eco_common.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_corner_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -digits 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [eco_placement]
remove_fillers
global_route -start_incremental

proc driver_of { net } {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# sizing on the extracted wires
# Only sizing and pin swaps, since rebuffering needs global routes, which a routed database no longer has. The
# margin leaves room for the hold buffers and the routes of the later rounds.
set setup_margin 0.3
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_last_gasp \
  -max_passes $::env(SETUP_REPAIR_PASSES) -verbose
report_worst_slack -max -digits 3

# weak drivers on paths still inside the margin
# A stage whose load sees more than 0.5 ns of slew is a small gate or a partition output driving a long wire (the
# request word at 74 to 88 fF, sts_ready at 164 fF). It gets a buffer beside it, which takes the wire.
set weak_slew 0.5
set weak [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $setup_margin] {
  set load ""
  foreach pin [[$end path] pins] {
    # the partition's input ports give NULL here, and the walk ends there as it does at an empty answer
    set net [get_nets -quiet -of_objects $pin]
    if { $net in {"" NULL} || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      break
    }
    if { [sta::pin_direction $pin] eq "output" && $load ne "" && ![$pin is_top_level_port]
         && [get_property $load slew_max] > $weak_slew } {
      dict set weak $net $pin
    }
    set load $pin
  }
}
proc buffer_beside { net driver name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set inst [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name $name \
    -net_name ${name}_net -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]]
  [sta::sta_to_db_inst $inst] rename $name
  utl::report "$name after [get_full_name $driver]"
}

set buffered 0
dict for {net driver} $weak {
  incr buffered
  buffer_beside $net $driver electrical_eco_drive_$buffered
}
utl::report "buffers after weak drivers: $buffered"

# nets near their slew or capacitance limit on this extraction
# The later rounds route some nets again, so every net within 30% of a limit here is repaired, by the limit and
# value of its worst pin. A net split above is left out, because its parasitics are still those of the whole old
# wire.
set nearness 0.7
set nets [dict create]
set over [dict create]
foreach net [get_nets *] {
  if { [[sta::sta_to_db_net $net] getSigType] ni {SIGNAL RESET} || [driver_of $net] eq ""
       || [dict exists $weak $net] } {
    continue
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -verbose -digits 5
  set text [sta::redirect_string_end]
  foreach {check value} {{max slew} slew {max capacitance} capacitance} {
    if { [regexp "\n${check}\\s+(\[0-9.\]+)\n${value}\\s+(\[0-9.\]+)" $text -> most found]
         && $found > $nearness * $most } {
      dict set nets [get_full_name $net] $net
      set driver [lindex [driver_of $net] 0]
      if { $found > $most && ![$driver is_top_level_port]
           && ($value eq "capacitance" || [get_property $driver slew_max] > $most) } {
        dict set over $net $driver
      }
    }
  }
}
utl::report "nets near a slew or capacitance limit: [dict size $nets]"

# drivers over their capacitance limit, or over the slew limit at their own output, on this extraction
# The net repair below judges a net on placement estimates of its wire, which read a tag output register's 1.02 mm
# net to its port buffer as within the limit that the extraction found it over (305.9 fF against 300), and a FIFO
# read address voter's net to both of its SRAMs as within the slew limit (2.66 ns against 2.507 extracted), and
# added no buffer. Such a driver gets a buffer beside it, as a weak driver does, which takes the wire.
set overloaded 0
dict for {net driver} $over {
  incr overloaded
  buffer_beside $net $driver electrical_eco_load_$overloaded
  dict unset nets [get_full_name $net]
}
utl::report "buffers after drivers over their capacitance or slew limit: $overloaded"

# repair on placement estimates of the new wires, with the flow's margins, one net at a time
estimate_parasitics -placement
set max_length [rsz::check_max_wire_length 0 false]
# the level's own repair margins, none where the level sets none, as its flow's repair_design has it
set slew_margin [expr { [info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0 }]
set cap_margin [expr { [info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0 }]
dict for {name net} $nets {
  utl::report "repairing $name"
  rsz::repair_net_cmd $net $max_length $slew_margin $cap_margin
}
detailed_placement

eco_finish $before

# the repaired nets and setup on the new parasitics
read_corner_spef [file rootname $::env(ECO_OUT)].spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_tns -digits 3
