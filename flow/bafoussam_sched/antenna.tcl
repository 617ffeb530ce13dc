source $::env(PROJECT_FLOW_DIR)/common/route.tcl

# the partition's abstract carries no antenna values, so check_antennas cannot see a long top-level wire that
# ends on a gate inside it or starts at its driver. each net across a partition's edge gets a diode beside the
# partition's input pin, and one beside every top-level gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_count 0

proc add_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master "partition_antenna_$::diode_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "sched_channel" } {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      set x [expr { min(max([$pin xMin], [$outline xMin]), [$outline xMax]) }]
      set y [expr { [$outline yMax] + round(2.0 * $dbu) }]
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load getInst] eq $partition || ![$load isInputSignal] } {
          continue
        }
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
utl::report "partition edge diodes: $::diode_count"

global_connect
detailed_placement
check_placement -verbose
