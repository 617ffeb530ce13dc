# regions for the copies of the top's triplicated flops, side by side in the strips next to their logic
source $::env(PROJECT_FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set row 3.78
set gap $::env(COPY_GAP)
set fill $::env(COPY_FILL)

# strips between the partitions and the stacks, and between the stacks and the north edge
set lower_bottom [expr { $::env(PARTITION_MARGIN) + $::env(PARTITION_HEIGHT) + $halo }]
set upper_top [expr { [$core yMax] / double($dbu) }]
set stack_bottom $upper_top
set stack_top $lower_bottom
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "sched_channel" } {
    set box [$inst getBBox]
    set stack_bottom [expr { min($stack_bottom, [$box yMin] / double($dbu)) }]
    set stack_top [expr { max($stack_top, [$box yMax] / double($dbu)) }]
  }
}
# the regions take at most COPY_HEIGHT of each strip, on the stacks' side where the srams' pins are
set reach [expr { $row * floor($::env(COPY_HEIGHT) / $row) }]
set lower_top [expr { $row * floor(($stack_bottom - $halo) / $row) }]
set upper_bottom [expr { $row * ceil(($stack_top + $halo) / $row) }]
set strips [dict create \
  lower [list [expr { max($row * ceil($lower_bottom / $row), $lower_top - $reach) }] $lower_top] \
  upper [list $upper_bottom [expr { min($row * floor($upper_top / $row), $upper_bottom + $reach) }]]]

# clusters: each fifo's write side and line slice above its stack, its read side below, everything else at
# the west end. A tag slice sits about halfway between its partition and the notch, below the stack two
# channels east or the last one, so that both halves of the tag wire get a cycle each.
set members [dict create]
foreach inst [flop_instances] {
  set name [string map {\\ ""} [$inst getName]]
  set copy [copy_of $name]
  if { $copy eq "" } {
    continue
  }
  if { [regexp {^u_fifo([0-9]+)/(.*)} $name -> channel rest] } {
    if { [regexp {^(u_write/|u_to_write_)} $rest] } {
      set cluster "fifo$channel upper"
    } else {
      set cluster "fifo$channel lower"
    }
  } elseif { [regexp {^u_line_slice([0-9]+)/} $name -> channel] } {
    set cluster "fifo$channel upper"
  } elseif { [regexp {^u_tag_slice([0-9]+)/} $name -> channel] } {
    set cluster "fifo[expr { min($channel + 2, 3) }] lower"
  } else {
    set cluster "west lower"
  }
  dict lappend members $cluster $copy $inst
}

set pitch [expr { $::env(PARTITION_WIDTH) + $::env(PARTITION_CHANNEL) }]
set west [expr { [$core xMin] / double($dbu) + 20 }]
set layout {}
dict for {cluster entries} $members {
  lassign $cluster place strip
  lassign [dict get $strips $strip] y0 y1
  set copies [dict create]
  foreach {copy inst} $entries {
    dict lappend copies $copy $inst
  }
  foreach copy {a b c} {
    if { ![dict exists $copies $copy] } {
      utl::error FLW 4 "cluster $place has no copy $copy"
    }
  }
  set widest 0.0
  dict for {copy insts} $copies {
    set widest [expr { max($widest, [cell_area $insts] / $fill / ($y1 - $y0)) }]
  }
  set box_width [expr { 0.48 * ceil(max($widest, 10.0) / 0.48) }]
  if { [regexp {fifo([0-9]+)} $place -> channel] } {
    set center [expr { $::env(PARTITION_MARGIN) + $channel * $pitch + $::env(PARTITION_WIDTH) / 2.0 }]
    set left [expr { $center - 1.5 * $box_width - $gap }]
  } else {
    set left $west
  }
  lappend layout [list $strip $left $box_width $place $copies]
}

# in each strip the clusters keep their order and move east just enough not to overlap
set next [dict create lower 0.0 upper 0.0]
foreach entry [lsort -real -index 1 $layout] {
  lassign $entry strip left box_width place copies
  lassign [dict get $strips $strip] y0 y1
  set left [expr { 0.48 * ceil(max($left, [dict get $next $strip]) / 0.48) }]
  set index 0
  foreach copy {a b c} {
    set x0 [expr { $left + $index * ($box_width + $gap) }]
    set region [make_fence "${place}_${strip}_$copy" [list [list $x0 $y0 [expr { $x0 + $box_width }] $y1]] [dict get $copies $copy]]
    # other cells may enter, because a box fills the strip's height and an exclusive one pushed the
    # copies' shared logic out of the strip, hundreds of microns from its flops
    $region setRegionType INCLUSIVE
    incr index
  }
  dict set next $strip [expr { $left + 3 * $box_width + 3 * $gap }]
  utl::report "copy regions $place $strip: from x $left, boxes $box_width um wide"
}
