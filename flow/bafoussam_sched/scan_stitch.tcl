# chains 0 to 3 through the partitions west to east and back over the arm, 4 controller clock, 5 sys_clk,
# 6 ring_clk, 7 the glitch-free mux's own falling-edge flops
source $::env(PROJECT_FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]

proc db_insts { cells } {
  return [lmap cell $cells { sta::sta_to_db_inst $cell }]
}

proc finish_chain { chain net } {
  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  release $scan_out
  $scan_out connect $net
}

# top flops by the clock edge that reaches them in the flow constraints
set mux_fast [db_insts [all_registers -cells -fall_clock mc_fast]]
set mux_slow [db_insts [all_registers -cells -fall_clock mc_slow]]
set domains [dict create \
  4 [db_insts [all_registers -cells -rise_clock mc_fast]] \
  5 [db_insts [all_registers -cells -rise_clock sys_clk]] \
  6 [db_insts [all_registers -cells -rise_clock ring_clk]]]

set assigned [dict create]
foreach inst [concat $mux_fast $mux_slow] {
  dict set assigned $inst 7
}
dict for {chain insts} $domains {
  foreach inst $insts {
    if { ![dict exists $assigned $inst] } {
      dict set assigned $inst $chain
    }
  }
}
set loose {}
foreach inst [scan_flops] {
  if { ![dict exists $assigned $inst] } {
    lappend loose $inst
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 5 "[llength $loose] scan flops in no clock domain, first [[lindex $loose 0] getName]"
}

# partition chains
# The partition chains end at u_channel3, about 5.8 mm from scan_out[0] to scan_out[3] on the west edge. Each
# returns west through controller-clock flops of the arm, at most 1.5 mm apart, so that in capture the long wires
# are paths of a whole controller period between registers and the port is driven from the west end.
proc nearest_flop { candidates x y } {
  set best ""
  set best_distance ""
  foreach inst $candidates {
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sched_channel" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $partitions]

set returns {}
dict for {inst owner} $assigned {
  if { $owner == 4 && [$inst findITerm SCD] ne "NULL" && ![regexp $::env(SYNC_FIRST_STAGE_REGEXP) [$inst getName]] } {
    lappend returns $inst
  }
}
set hop [expr { 1500 * [$block getDbUnitsPerMicron] }]
set west [[$block getCoreArea] xMin]

for { set chain 0 } { $chain < 4 } { incr chain } {
  set net [input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $partitions {
    set scan_in [$inst findITerm "scan_in\[$chain\]"]
    release $scan_in
    $scan_in connect $net
    set scan_out [$inst findITerm "scan_out\[$chain\]"]
    release $scan_out
    set net [odb::dbNet_create $block "scan_[$inst getName]_$chain"]
    $scan_out connect $net
  }

  set pin [$scan_out getBBox]
  set east [$pin xMin]
  set hops [expr { int(ceil(double($east - $west) / $hop)) }]
  set tail {}
  for { set step 1 } { $step <= $hops } { incr step } {
    set flop [nearest_flop $returns [expr { $east - ($east - $west) * $step / $hops }] [$pin yMax]]
    lappend tail $flop
    set returns [lsearch -all -inline -not -exact $returns $flop]
    dict set assigned $flop $chain
  }
  finish_chain $chain [stitch $net $tail]
  utl::report "scan chain $chain: through [llength $partitions] partitions and [llength $tail] top flops back west"
}

foreach chain {4 5 6} {
  set members {}
  dict for {inst owner} $assigned {
    if { $owner == $chain && [$inst findITerm SCD] ne "NULL" } {
      lappend members $inst
    }
  }
  set members [keep_sync_off_end [serpentine $members]]
  finish_chain $chain [stitch [input_net [$block findBTerm "scan_in\[$chain\]"]] $members]
  utl::report "scan chain $chain: [llength $members] flops"
}

# the mux's mc_fast flops, a lockup latch on their clock, then its mc_slow flops
set fast [serpentine [lsearch -all -inline -not $mux_fast NULL]]
set slow [keep_sync_off_end [serpentine $mux_slow]]
set net [stitch [input_net [$block findBTerm "scan_in\[7\]"]] $fast]

set last [lindex $fast end]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_7]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_7_tie]
set location [$last getLocation]
$lockup setLocation {*}$location
$lockup setPlacementStatus PLACED
$tie setLocation {*}$location
$tie setPlacementStatus PLACED
[$lockup findITerm D] connect $net
[$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
set high [odb::dbNet_create $block scan_lockup_7_high]
[$tie findITerm L_HI] connect $high
[$lockup findITerm RESET_B] connect $high
set net [output_net $lockup Q]

finish_chain 7 [stitch $net $slow]
utl::report "scan chain 7: [llength $fast] mc_fast flops, lockup latch, [llength $slow] mc_slow flops"

global_connect
