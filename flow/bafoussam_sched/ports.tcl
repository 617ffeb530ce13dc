# port buffers
# Sign-off's electrical check wants a buffer at each port that switches. Ports that join a partition pin straight
# are left as they are: the partition's own output register or input logic stands behind that pin, and the dfi
# ports sit 10 um under it, where buffers found no room and pulled their wires under the partitions (global
# route overflowed on 1,389 gcells along the south edge). Their nets are kept from buffer_ports by dont_touch.
set block [ord::get_db_block]
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sched_channel" } {
      lappend kept [$net getName]
      break
    }
  }
}
foreach name $kept {
  set_dont_touch [get_nets $name]
}
set before [llength [$block getInsts]]
buffer_ports
utl::report "port buffers: [expr { [llength [$block getInsts]] - $before }], ports left to a partition pin: [llength $kept]"
foreach name $kept {
  unset_dont_touch [get_nets $name]
}
