# the notch's placement blockage waits until now, because gpl counts a blockage into every fence
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) { expr { round($value * $dbu) } }] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# sram read registers
# Global placement pulls the 256x16's read registers below the stack, to the read logic, so its read pins drove
# some 300 um of wire across the stack (up to 165 fF against the 64 fF that they allow). Each register that an
# sram output drives alone is moved to that pin, just outside the macro's edge, and legalized there, so the
# registered bus crosses the stack instead.
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "sched_channel" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach load [$net getITerms] {
      set register [$load getInst]
      if { $register eq $inst || ![[$register getMaster] isSequential] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $y - [$box yMin] < [$box yMax] - $y } {
        set y [expr { [$box yMin] - [[$register getMaster] getHeight] }]
      } else {
        set y [$box yMax]
      }
      $register setLocation $x $y
      incr moved
    }
  }
}
utl::report "sram read registers moved to their pins: $moved"
