# copy stripes: each copy's flops in its own vertical stripes, repeating a, b, c across the width
source $::env(PROJECT_FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site 0.48
set row 3.78

# logic area below the sram and its halo, a row clear of the halo's blockage since gpl counts a touching
# blockage into the region
set x0 [expr { [$core xMin] / double($dbu) }]
set x1 [expr { [$core xMax] / double($dbu) }]
set y0 [expr { [$core yMin] / double($dbu) }]
set y1 [expr { [$core yMax] / double($dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set y1 [expr { min($y1, [[$inst getBBox] yMin] / double($dbu) - [lindex $::env(MACRO_PLACE_HALO) 1] - $row) }]
  }
}

set width $::env(STRIPE_WIDTH)
set gap $::env(STRIPE_GAP)
set fill $::env(STRIPE_FILL)
set pitch [expr { $width + $gap }]
set triplets [expr { int(($x1 - $x0 + $gap) / (3 * $pitch)) }]
set span [expr { 3 * $triplets * $pitch - $gap }]
set left [expr { $site * round(($x0 + ($x1 - $x0 - $span) / 2) / $site) }]

# flops by copy and register group, the copies' dfi registers apart
set rest [dict create]
set dfi [dict create]
set grouped [dict create]
set groups {}
foreach inst [flop_instances] {
  set name [string map {\\ ""} [$inst getName]]
  set copy [copy_of $name]
  set group [group_of $name]
  if { $copy eq "" } {
    continue
  }
  if { [regexp $::env(SOUTH_REGEXP) $name] } {
    dict lappend dfi $copy $inst
  } elseif { $group eq "" } {
    dict lappend rest $copy $inst
  } else {
    dict lappend grouped "$copy,$group" $inst
    if { $group ni $groups } {
      lappend groups $group
    }
  }
}
set groups [lsort -integer $groups]

# each register group takes GROUP_TRIPLETS adjacent triplets, split by name across them, and the groups
# stand in rows of as many as fit across the width
set columns $::env(GROUP_TRIPLETS)
set per_row [expr { $triplets / $columns }]
set rows [expr { ([llength $groups] + $per_row - 1) / $per_row }]
set upper_rows [expr { ($rows + 1) / 2 }]
set lower_rows [expr { $rows - $upper_rows }]

proc largest { members } {
  set area 0.0
  dict for {key insts} $members {
    set area [expr { max($area, [cell_area $insts]) }]
  }
  return $area
}

# band heights at the target fill, from the largest copy of each kind
set band [expr { $row * ceil([largest $grouped] / $columns / ($width * $fill) / $row) }]
set rest_band [expr { $row * ceil([largest $rest] / ($triplets * $width * $fill) / $row) }]
set dfi_band [expr { $row * ceil([largest $dfi] / ($triplets * $width * $fill) / $row) }]
set needed [expr { $rows * $band + $rest_band + $dfi_band }]
if { $needed > $y1 - $y0 } {
  utl::error FLW 3 "stripes need $needed um of height, [expr { $y1 - $y0 }] um is free"
}

# each copy's own state in a band across the middle of the logic area, where its select logic settles, with
# the first rows of register groups under the sram and the rest above the dfi registers. a group keeps its
# flops in one block of rows, so that a bank's own logic stays local and only its report and control buses
# cross to the select logic.
set upper_bottom [expr { $y1 - $upper_rows * $band }]
set lower_top [expr { $y0 + $dfi_band + $row * ceil($gap / $row) + $lower_rows * $band }]
set state_bottom [expr { $y0 + $row * round((($upper_bottom + $lower_top - $rest_band) / 2.0 - $y0) / $row) }]
utl::report "copy stripes: $triplets triplets, $width um wide, $gap um apart, $columns triplets and $band um\
  per group, $rest_band um for copy state at $state_bottom um, $dfi_band um for dfi registers"

foreach copy {a b c} {
  set offset [lsearch {a b c} $copy]
  set column [expr { $left + $offset * $pitch }]

  foreach group $groups {
    set position [lsearch $groups $group]
    set level [expr { $position / $per_row }]
    set first [expr { ($position % $per_row) * $columns }]
    if { $level < $upper_rows } {
      set ya [expr { $y1 - ($level + 1) * $band }]
    } else {
      set ya [expr { $lower_top - ($level - $upper_rows + 1) * $band }]
    }
    set insts [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } \
      [dict get $grouped "$copy,$group"]]
    set share [expr { ([llength $insts] + $columns - 1) / $columns }]
    for { set part 0 } { $part < $columns } { incr part } {
      set xa [expr { $column + 3 * ($first + $part) * $pitch }]
      make_fence "copy_${copy}_group_${group}_${part}" [list [list $xa $ya [expr { $xa + $width }] [expr { $ya + $band }]]] \
        [lrange $insts [expr { $part * $share }] [expr { ($part + 1) * $share - 1 }]]
    }
  }

  # the dfi registers in a low band along the south edge under every triplet, like the copy state, so that
  # the lower banks start close to the edge and their spare logic settles next to the select logic, not in
  # a pool below them (a tall dfi stripe left 166 um of free rows there, and global routing overflowed in the
  # vertical layers across them)
  set insts [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [dict get $dfi $copy]]
  set chunk [expr { ([llength $insts] + $triplets - 1) / $triplets }]
  for { set triplet 0 } { $triplet < $triplets } { incr triplet } {
    set xa [expr { $column + 3 * $triplet * $pitch }]
    make_fence "copy_${copy}_dfi_${triplet}" [list [list $xa $y0 [expr { $xa + $width }] [expr { $y0 + $dfi_band }]]] \
      [lrange $insts [expr { $triplet * $chunk }] [expr { ($triplet + 1) * $chunk - 1 }]]
  }
}

# copy state across the triplets, west to east
# Dealt out by name, the state put the timing set at the west edge and the rank state beside it, and their
# fanout to every bank and to the select logic crossed the middle of the core. With STATE_ORDER = placement a
# trial global placement without these fences first places each register near its loads, and the registers
# go to the triplets in the order of their mean x over the three copies.
proc state_key { name } {
  regsub $::env(COPY_REGEXP) [string map {\\ ""} $name] "" key
  return $key
}

proc state_position { name } {
  set key [state_key $name]
  if { [dict exists $::state_position $key] } {
    return [dict get $::state_position $key]
  }
  return 0.0
}

set ::state_position [dict create]
if { [info exists ::env(STATE_ORDER)] && $::env(STATE_ORDER) eq "placement" } {
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
  }
  global_placement -skip_io -density $::env(PLACE_DENSITY)
  foreach copy {a b c} {
    foreach inst [dict get $rest $copy] {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      dict set ::state_position [state_key [$inst getName]] [expr { [state_position [$inst getName]] + $x }]
    }
  }
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

proc state_order { a b } {
  set difference [expr { [state_position [$a getName]] - [state_position [$b getName]] }]
  if { $difference != 0.0 } {
    return [expr { $difference < 0 ? -1 : 1 }]
  }
  return [string compare [$a getName] [$b getName]]
}

foreach copy {a b c} {
  set column [expr { $left + [lsearch {a b c} $copy] * $pitch }]
  set insts [lsort -command state_order [dict get $rest $copy]]
  set chunk [expr { ([llength $insts] + $triplets - 1) / $triplets }]
  for { set triplet 0 } { $triplet < $triplets } { incr triplet } {
    set xa [expr { $column + 3 * $triplet * $pitch }]
    set members [lrange $insts [expr { $triplet * $chunk }] [expr { ($triplet + 1) * $chunk - 1 }]]
    make_fence "copy_${copy}_state_${triplet}" \
      [list [list $xa $state_bottom [expr { $xa + $width }] [expr { $state_bottom + $rest_band }]]] $members
    if { $copy eq "a" } {
      utl::report "copy state triplet $triplet: [state_key [[lindex $members 0] getName]] to\
        [state_key [[lindex $members end] getName]]"
    }
  }
}
