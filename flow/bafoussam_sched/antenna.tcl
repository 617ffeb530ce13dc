source $::env(PROJECT_FLOW_DIR)/common/route.tcl

# the partition's abstract carries no antenna values, so check_antennas cannot see a long top-level wire that
# ends on a gate inside it or starts at its driver. each net across a partition's edge gets a diode beside the
# partition's input pin, and one beside every top-level gate that a partition output drives.
set block [ord::get_db_block]
set ::diode_count 0

proc add_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master "partition_antenna_$::diode_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

# The inputs' diodes take turns over the first three rows above the partition's halo, so that a dense group of
# partition pins gets its diodes beside it and not strung out along one row.
set rows 3

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "sched_channel" } {
    continue
  }
  set outline [$partition getBBox]
  set first_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [$outline yMax] && [$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] \
         && ($first_row eq "" || [$box yMin] < $first_row) } {
      set first_row [$box yMin]
      set row_height [[$row getSite] getHeight]
    }
  }
  set inputs 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      set x [expr { min(max([$pin xMin], [$outline xMin]), [$outline xMax]) }]
      set y [expr { $first_row + ($inputs % $rows) * $row_height }]
      add_diode $net $x $y
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      # a load on another partition, as a scan link, already has the diode beside that partition's input
      foreach load [$net getITerms] {
        if { [$load getInst] eq $partition || ![$load isInputSignal] \
             || [[[$load getInst] getMaster] getName] eq "sched_channel" } {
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
