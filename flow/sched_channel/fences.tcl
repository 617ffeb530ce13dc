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
set per_triplet [expr { ([llength $groups] + $triplets - 1) / $triplets }]

proc largest { members } {
  set area 0.0
  dict for {key insts} $members {
    set area [expr { max($area, [cell_area $insts]) }]
  }
  return $area
}

# band heights at the target fill, from the largest copy of each kind
set band [expr { $row * ceil([largest $grouped] / 2.0 / ($width * $fill) / $row) }]
set rest_band [expr { $row * ceil([largest $rest] / ($triplets * $width * $fill) / $row) }]
set dfi_band [expr { $row * ceil([largest $dfi] / ($width * $fill) / $row) }]
set needed [expr { 2 * $per_triplet * $band + $rest_band + $dfi_band }]
if { $needed > $y1 - $y0 } {
  utl::error FLW 3 "stripes need $needed um of height, [expr { $y1 - $y0 }] um is free"
}

# each copy's own state in a band across the middle of the logic area, where its select logic settles, and
# each register group split by name into a half under the sram and a half above the dfi registers. the banks'
# report and control buses then reach the select logic from both sides, since with every group above it they
# overflowed the vertical layers along the band's north edge.
set upper_bottom [expr { $y1 - $per_triplet * $band }]
set lower_top [expr { $y0 + $dfi_band + $row * ceil($gap / $row) + $per_triplet * $band }]
set state_bottom [expr { $y0 + $row * round((($upper_bottom + $lower_top - $rest_band) / 2.0 - $y0) / $row) }]
utl::report "copy stripes: $triplets triplets, $width um wide, $gap um apart, half bands $band um per group,\
  $rest_band um for copy state at $state_bottom um, $dfi_band um for dfi registers"

set middle [expr { $triplets / 2 }]
foreach copy {a b c} {
  set offset [lsearch {a b c} $copy]
  set column [expr { $left + $offset * $pitch }]

  foreach group $groups {
    set triplet [expr { $group / $per_triplet }]
    set level [expr { $group % $per_triplet }]
    set xa [expr { $column + 3 * $triplet * $pitch }]
    set insts [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } \
      [dict get $grouped "$copy,$group"]]
    set half [expr { ([llength $insts] + 1) / 2 }]
    set ya [expr { $upper_bottom + ($per_triplet - 1 - $level) * $band }]
    make_fence "copy_${copy}_group_${group}_north" [list [list $xa $ya [expr { $xa + $width }] [expr { $ya + $band }]]] \
      [lrange $insts 0 [expr { $half - 1 }]]
    set ya [expr { $lower_top - ($level + 1) * $band }]
    make_fence "copy_${copy}_group_${group}_south" [list [list $xa $ya [expr { $xa + $width }] [expr { $ya + $band }]]] \
      [lrange $insts $half end]
  }

  set insts [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [dict get $rest $copy]]
  set chunk [expr { ([llength $insts] + $triplets - 1) / $triplets }]
  for { set triplet 0 } { $triplet < $triplets } { incr triplet } {
    set xa [expr { $column + 3 * $triplet * $pitch }]
    make_fence "copy_${copy}_state_${triplet}" \
      [list [list $xa $state_bottom [expr { $xa + $width }] [expr { $state_bottom + $rest_band }]]] \
      [lrange $insts [expr { $triplet * $chunk }] [expr { ($triplet + 1) * $chunk - 1 }]]
  }

  set xa [expr { $column + 3 * $middle * $pitch }]
  make_fence "copy_${copy}_dfi" [list [list $xa $y0 [expr { $xa + $width }] [expr { $y0 + $dfi_band }]]] \
    [dict get $dfi $copy]
}
