# the layer adjustments of the floorplan session do not carry over in the database, so they are set again
source $::env(FASTROUTE_TCL)

# copy fences
# Every copy flop is placed by now. Inside an exclusive fence the legalizer cannot make room for the antenna
# diodes that repair adds beside a fenced flop (DPL-0017), so the fences are removed, and from here on flops move
# only by legalization steps of a few sites.
set block [ord::get_db_block]
set fences 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr fences
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::report "copy fences removed before routing: $fences"
