# flops in a serpentine over bands 60 um tall, the order a chain stitched by location takes
proc serpentine { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr { 60 * $dbu }]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set row [expr { (([$box yMin] + [$box yMax]) / 2) / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc output_net { inst pin } {
  set output [$inst findITerm $pin]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_$pin"]
    $output connect $net
  }
  return $net
}

proc input_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [$bterm getBlock] "scan_[$bterm getId]"]
    $bterm connect $net
  }
  return $net
}

# moves a port or pin off its constant, dropping a tie cell left without loads
proc release { term } {
  set old [$term getNet]
  if { $old eq "NULL" } {
    return
  }
  $term disconnect
  if { [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1 } {
    set tie [[lindex [$old getITerms] 0] getInst]
    if { [regexp {tie} [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# a chain must not end on the first stage of a synchronizer, so the last flop that is none moves to the end
proc keep_sync_off_end { members } {
  for { set index [expr { [llength $members] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![regexp $::env(SYNC_FIRST_STAGE_REGEXP) [[lindex $members $index] getName]] } {
      set last [lindex $members $index]
      return [concat [lreplace $members $index $index] [list $last]]
    }
  }
  return $members
}

# stitches flops from a net onward and returns the net that carries the chain's end
proc stitch { net members } {
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    release $scan_data
    $scan_data connect $net
    set net [output_net $inst Q]
  }
  return $net
}

proc scan_flops { } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm SCD] ne "NULL" } {
      lappend insts $inst
    }
  }
  return $insts
}
