# port buffers
# Buffers that buffer_ports left to global placement on the dfi outputs were pulled far from the partition pins
# (global route overflowed on 1,389 gcells along the south edge), so each dfi output gets a buffer fixed in the
# port buffer rows straight under its pin first. The phase 1 outputs are tied in the partition and get none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sg13g2_buf_4
set master [[ord::get_db] findMaster $buffer_cell]
set width [$master getWidth]

set rows [lsort -decreasing -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }} } \
  [lmap row [$block getRows] { expr { [string match port_buffer_row_* [$row getName]] ? $row : [continue] } }]]
if { [llength $rows] != 2 } {
  utl::error FLW 22 "the port buffer rows are missing"
}
set taken [dict create]

set kept {}
set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} } {
    continue
  }
  set partition_pin ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sched_channel" } {
      set partition_pin $iterm
      break
    }
  }
  if { $partition_pin eq "" } {
    continue
  }
  set inst [$partition_pin getInst]
  set pin [get_pins "[$inst getName]/[[$partition_pin getMTerm] getName]"]
  lassign [$partition_pin getAvgXY] -> pin_x pin_y
  set south [expr { $pin_y - [[$inst getBBox] yMin] < round(1.0 * $dbu) }]
  if { [$bterm getIoType] ne "OUTPUT" || !$south } {
    continue
  }
  lappend kept [$net getName]
  if { [sta::pin_sim_logic_value $pin] ne "X" } {
    continue
  }

  # nearest free sites under the pin, the upper row first
  set best ""
  foreach row $rows {
    lassign [$row getOrigin] origin_x row_y
    set site_width [$row getSpacing]
    set want [expr { $origin_x + $site_width * round(double($pin_x - $width / 2 - $origin_x) / $site_width) }]
    set row_taken [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
    for { set step 0 } { $step < 64 } { incr step } {
      set x [expr { $want + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width }]
      set free 1
      foreach span $row_taken {
        if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
          set free 0
          break
        }
      }
      if { $free } {
        break
      }
    }
    if { $free && ($best eq "" || abs($x - $want) < abs([lindex $best 0] - $want)) } {
      set best [list $x $row_y [$row getOrient]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 23 "no room for the buffer of [$bterm getName] under its partition pin"
  }
  lassign $best x y orient
  dict lappend taken $y [list $x [expr { $x + $width }]]

  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name dfi_port_buffer \
    -net_name dfi_port_net -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend buffers $buffer
  lappend kept [[[$buffer findITerm A] getNet] getName]
}

# global_connect skips cells marked do not touch, so the buffers get their supplies first
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}

foreach name $kept {
  set_dont_touch [get_nets $name]
}
set before [llength [$block getInsts]]
buffer_ports
utl::report "port buffers: [llength $buffers] fixed under partition pins, [expr { [llength [$block getInsts]] - $before }] from buffer_ports"
foreach name $kept {
  unset_dont_touch [get_nets $name]
}
