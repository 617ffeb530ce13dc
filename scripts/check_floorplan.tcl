set targets {
  sched_channel {
    utilization 53.0
    utilization_tolerance 3.0
    top_layer Metal5
    supply_layer TopMetal1
    chains 4
    pins {dfi_* south * north}
    macros {RM_IHPSG13_1P_256x48_c2_bm_bist {R0 north}}
    macro_halo 10.0
  }
  bafoussam_sched {
    top_layer TopMetal1
    supply_layer TopMetal1
    chains 8
    pins {axi_* north dfi* south dp* notch * west}
    macros {
      RM_IHPSG13_2P_256x32_c2_bm_bist {R0 any}
      RM_IHPSG13_2P_256x16_c2_bm_bist {MX any}
      sched_channel {R0 south}
    }
    macro_halo 10.0
    partition_margin 10.0
    channel_max 40.0
    port_rows {port_buffer_row_* 2.0}
  }
}
set copy_separation 20.0
set stripe_width {30.0 40.0}
set stripe_gap_min 22.0

set misses {}
proc miss { text } {
  lappend ::misses $text
  puts "MISS $text"
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flow setting $name is missing"
  }
  return $::env($name)
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc box_distance { a b } {
  set dx [expr { max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])) }]
  set dy [expr { max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])) }]
  return [expr { hypot($dx, $dy) }]
}

proc is_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" }]
}

# buffers, inverters and delay cells that repair put on a chain
proc is_repeater { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [[$inst getMaster] getType] eq "CORE" }]
}

# the next scan input on a net, looking through repeaters
proc next_on_chain { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return [list port $bterm]
    }
  }
  set repeaters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SCD" } {
      return [list flop $inst]
    }
    if { $pin eq "D" && [regexp {^sg13g2_dll} [[$inst getMaster] getName]] } {
      return [list lockup $inst]
    }
    if { [[$inst getMaster] getName] eq "sched_channel" && [string match "scan_in*" $pin] } {
      return [list partition [list $inst $pin]]
    }
    if { [$iterm isInputSignal] && [is_repeater $inst] } {
      lappend repeaters $inst
    }
  }
  if { $depth < 8 } {
    foreach inst $repeaters {
      set output [[$inst getFirstOutput] getNet]
      if { $output eq "NULL" } {
        continue
      }
      set found [next_on_chain $output $port [expr { $depth + 1 }]]
      if { [lindex $found 0] ne "none" } {
        return $found
      }
    }
  }
  return [list none {}]
}

# a fixed buffer on a port buffer row from a partition pin to a port
proc is_port_buffer { inst spans } {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} || ![is_repeater $inst] } {
    return 0
  }
  set box [$inst getBBox]
  set on_row 0
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      set on_row 1
    }
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  set output [[$inst getFirstOutput] getNet]
  if { !$on_row || $input in {"" NULL} || $output eq "NULL" || [llength [$output getBTerms]] == 0 } {
    return 0
  }
  foreach iterm [$input getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sched_channel" } {
      return 1
    }
  }
  return 0
}

proc side_of { box } {
  set die [$::block getDieArea]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [info exists ::notch] } {
    lassign $::notch nx0 ny0 nx1 ny1
    if { [$box xMax] >= $nx0 - 1 && [$box xMin] <= $nx1 && [$box yMin] <= $ny1 + 1 } { return notch }
  }
  return inside
}

proc check { } {
  set level [setting LEVEL]
  if { ![dict exists $::targets $level] } {
    error "no targets for level $level"
  }
  set target [dict get $::targets $level]
  set odb_file [setting ODB]
  if { ![file exists $odb_file] } {
    error "placed database $odb_file does not exist"
  }
  read_db $odb_file
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set core [$::block getCoreArea]
  if { [info exists ::env(NOTCH_AREA)] } {
    set ::notch [lmap value $::env(NOTCH_AREA) { expr { round($value * $::dbu) } }]
  }

  # placement
  set unplaced 0
  foreach inst [$::block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  if { $unplaced > 0 } {
    miss "$unplaced instances are not placed"
  }

  # utilization
  if { [dict exists $target utilization] } {
    set area 0.0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if { [$master getType] in {CORE BLOCK} } {
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      }
    }
    set utilization [expr { 100.0 * $area / [$core area] }]
    set goal [dict get $target utilization]
    set tolerance [dict get $target utilization_tolerance]
    puts [format "utilization %.1f%% (target %.1f%% +- %.1f)" $utilization $goal $tolerance]
    if { abs($utilization - $goal) > $tolerance } {
      miss [format "utilization %.1f%% is outside %.1f%% +- %.1f" $utilization $goal $tolerance]
    }
  }

  # routing layers
  set top_layer [setting MAX_ROUTING_LAYER]
  if { $top_layer ne [dict get $target top_layer] } {
    miss "MAX_ROUTING_LAYER is $top_layer, the target is [dict get $target top_layer]"
  }
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
        if { $supply && [$layer getName] ne [dict get $target supply_layer] } {
          miss "supply pin [$bterm getName] on [$layer getName]"
        }
        if { !$supply && [$layer getRoutingLevel] > $top_level } {
          miss "pin [$bterm getName] on [$layer getName], above [dict get $target top_layer]"
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
        set layer [$decoder getLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
          miss "net [$net getName] routed on [$layer getName]"
          break
        }
      }
    }
  }
  set supply_layers {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $supply_layers } {
            lappend supply_layers [$layer getName]
          }
        }
      }
    }
  }
  if { [dict get $target supply_layer] ni $supply_layers } {
    miss "the power grid has no [dict get $target supply_layer] straps"
  }

  # pin sides
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} [dict get $target pins] {
      if { [string match $pattern $name] } {
        set want $side
        break
      }
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 } {
      miss "pin $name is not placed"
      continue
    }
    set side [side_of [lindex [[lindex $bpins 0] getBoxes] 0]]
    if { $side ne $want } {
      miss "pin $name is on the $side side, the target is $want"
    }
  }

  # macros, orientation and keep-outs
  set halo [expr { round([dict get $target macro_halo] * $::dbu) }]
  set macros {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend macros $inst
    }
  }
  if { [llength $macros] == 0 } {
    miss "no macros found"
  }
  set partitions {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if { ![dict exists $target macros $master] } {
      miss "macro [$inst getName] of $master has no target"
      continue
    }
    lassign [dict get $target macros $master] orient edge
    if { [$inst getOrient] ne $orient } {
      miss "macro [$inst getName] is [$inst getOrient], the target is $orient"
    }
    set box [$inst getBBox]
    if { $edge eq "north" && [$core yMax] - [$box yMax] > 5 * $::dbu } {
      miss "macro [$inst getName] is [um [expr { [$core yMax] - [$box yMax] }]] um below the north edge"
    }
    if { $master eq "sched_channel" } {
      lappend partitions $inst
    }
  }
  # a cell on no row is not legal yet and detailed placement will move it onto one, so such cells are judged
  # by the rows, which must stay out of every keep-out
  # The top's port buffer rows run under the partitions in their south margin, clear of their edge, and hold
  # only the fixed buffers between a partition pin and a port.
  set port_rows {}
  set clearance 0
  if { [dict exists $target port_rows] } {
    lassign [dict get $target port_rows] port_rows clearance
    set clearance [expr { round($clearance * $::dbu) }]
  }
  set row_spans [dict create]
  set port_row_spans {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set port_row [expr { $port_rows ne "" && [string match $port_rows [$row getName]] }]
    if { $port_row } {
      lappend port_row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach macro $macros {
      if { [box_distance $box [$macro getBBox]] >= $halo } {
        continue
      }
      if { $port_row && [[$macro getMaster] getName] eq "sched_channel" \
           && [$box yMax] <= [[$macro getBBox] yMin] - $clearance } {
        continue
      }
      miss "row [$row getName] reaches into the keep-out of [$macro getName]"
    }
  }
  set crowded 0
  set off_row 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if { [box_distance $box [$macro getBBox]] >= $halo } {
        continue
      }
      set legal 0
      if { [dict exists $row_spans [$box yMin]] } {
        foreach span [dict get $row_spans [$box yMin]] {
          if { [$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1] } {
            set legal 1
          }
        }
      }
      if { !$legal } {
        incr off_row
        continue
      }
      if { [is_port_buffer $inst $port_row_spans] } {
        continue
      }
      incr crowded
      if { $crowded <= 5 } {
        miss "cell [$inst getName] within the keep-out of [$macro getName]"
      }
    }
    if { [info exists ::notch] } {
      lassign $::notch nx0 ny0 nx1 ny1
      if { [$box xMax] > $nx0 && [$box yMin] < $ny1 } {
        miss "cell [$inst getName] in the notch"
      }
    }
  }
  if { $crowded > 5 } {
    miss "$crowded cells within a macro keep-out in all"
  }
  if { $off_row > 0 } {
    puts "$off_row cells within a macro keep-out stand on no row yet"
  }
  if { [info exists ::notch] } {
    lassign $::notch nx0 ny0 nx1 ny1
    foreach row [$::block getRows] {
      set box [$row getBBox]
      if { [$box xMax] > $nx0 && [$box yMin] < $ny1 } {
        miss "row [$row getName] reaches into the notch"
      }
    }
  }

  # partitions in a row along the south edge
  if { [dict exists $target channel_max] } {
    if { [llength $partitions] != 4 } {
      miss "[llength $partitions] partitions placed, the target is 4"
    }
    set partitions [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $partitions]
    set die [$::block getDieArea]
    set previous ""
    foreach inst $partitions {
      set box [$inst getBBox]
      set margin [um [expr { [$box yMin] - [$die yMin] }]]
      if { abs($margin - [dict get $target partition_margin]) > 1.0 } {
        miss "partition [$inst getName] is $margin um from the south edge"
      }
      if { $previous ne "" } {
        set channel [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
        puts "channel [$previous getName] to [$inst getName]: $channel um"
        if { $channel >= [dict get $target channel_max] } {
          miss "channel between [$previous getName] and [$inst getName] is $channel um"
        }
      }
      set previous $inst
    }
  }

  # copy separation
  set flops {}
  foreach inst [$::block getInsts] {
    if { [is_flop $inst] } {
      lappend flops $inst
    }
  }
  # bins wider than the separation plus a flop, so every close pair shares a bin or a neighbour
  set bin [expr { round(($::copy_separation + 20.0) * $::dbu) }]
  set bins [dict create]
  set copies 0
  foreach inst $flops {
    set name [string map {\\ ""} [$inst getName]]
    set copy ""
    foreach group [lrange [regexp -inline [setting COPY_REGEXP] $name] 1 end] {
      if { $group ne "" } {
        set copy [string map {0 a 1 b 2 c} $group]
        break
      }
    }
    if { $copy eq "" } {
      continue
    }
    incr copies
    set box [$inst getBBox]
    dict lappend bins "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" [list $copy $inst]
  }
  if { $copies == 0 } {
    miss "no flops of a copy found"
  }
  set nearest 1e9
  set close 0
  dict for {key entries} $bins {
    lassign $key bx by
    foreach {dx dy} {0 0 1 0 0 1 1 1 -1 1} {
      set other "[expr { $bx + $dx }] [expr { $by + $dy }]"
      if { ![dict exists $bins $other] } {
        continue
      }
      foreach first $entries {
        foreach second [dict get $bins $other] {
          if { [lindex $first 0] eq [lindex $second 0] } {
            continue
          }
          set distance [um [box_distance [[lindex $first 1] getBBox] [[lindex $second 1] getBBox]]]
          set nearest [expr { min($nearest, $distance) }]
          if { $distance < $::copy_separation } {
            incr close
            if { $close <= 5 } {
              miss [format "flops %s and %s of different copies are %.1f um apart" \
                [[lindex $first 1] getName] [[lindex $second 1] getName] $distance]
            }
          }
        }
      }
    }
  }
  if { $close > 5 } {
    miss "$close pairs of flops of different copies closer than $::copy_separation um in all"
  }
  puts [format "copy flops %d, nearest pair of different copies %s" $copies \
    [expr { $nearest < 1e9 ? [format "%.1f um" $nearest] : "beyond the search window" }]]

  # stripe settings
  if { $level eq "sched_channel" } {
    set width [setting STRIPE_WIDTH]
    set gap [setting STRIPE_GAP]
    if { $width < [lindex $::stripe_width 0] || $width > [lindex $::stripe_width 1] } {
      miss "stripe width $width um is outside $::stripe_width"
    }
    if { $gap < $::stripe_gap_min } {
      miss "stripe gap $gap um is below $::stripe_gap_min"
    }
  }

  # scan chains
  set chains [setting SCAN_CHAINS]
  if { $chains != [dict get $target chains] } {
    miss "SCAN_CHAINS is $chains, the target is [dict get $target chains]"
  }
  set on_chain [dict create]
  set sync_stage [setting SYNC_FIRST_STAGE_REGEXP]
  for { set chain 0 } { $chain < [dict get $target chains] } { incr chain } {
    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    set scan_out [$::block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      miss "scan port of chain $chain is missing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set ended 0
    while { $net ne "NULL" && $length <= [llength $flops] + 1 } {
      lassign [next_on_chain $net "scan_out\[$chain\]" 0] kind object
      if { $kind eq "port" } {
        set ended 1
        break
      } elseif { $kind eq "flop" } {
        dict set on_chain [$object getName] $chain
        set last [$object getName]
        incr length
        set net [[$object findITerm Q] getNet]
      } elseif { $kind eq "lockup" } {
        set net [[$object findITerm Q] getNet]
      } elseif { $kind eq "partition" } {
        lassign $object inst pin
        set last [$inst getName]/$pin
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      } else {
        break
      }
    }
    if { !$ended } {
      miss "chain $chain does not reach scan_out\[$chain\] (traced $length flops)"
    } else {
      puts "chain $chain: $length flops"
      if { $last ne "" && [regexp $sync_stage $last] } {
        miss "chain $chain ends on the synchronizer stage $last"
      }
    }
  }
  set missing 0
  foreach inst $flops {
    if { ![dict exists $on_chain [$inst getName]] } {
      incr missing
      if { $missing <= 5 } {
        miss "flop [$inst getName] is on no chain"
      }
    }
  }
  if { $missing > 5 } {
    miss "$missing flops on no chain in all"
  }
}

if { [catch { check } message] } {
  puts "ERROR check_floorplan: $message"
  exit 2
}
if { [llength $misses] > 0 } {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: pass"
exit 0
