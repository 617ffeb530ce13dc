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

# cell padding for the detailed router
# With the fences gone, ROUTE_CELL_PADDING sites are kept free on each side of every cell and the placement is
# legalized again, so that neighbouring cells' pins do not crowd Metal2 at pin access. The placer's own padding
# (CELL_PAD_IN_SITES_DETAIL_PLACEMENT) crashes the legalizer while the fences stand (signal 11 in placeGroups).
if { [info exists ::env(ROUTE_CELL_PADDING)] && $::env(ROUTE_CELL_PADDING) > 0 } {
  set_placement_padding -global -left $::env(ROUTE_CELL_PADDING) -right $::env(ROUTE_CELL_PADDING)
  detailed_placement
  check_placement -verbose
  utl::report "cells legalized with $::env(ROUTE_CELL_PADDING) free sites on each side"
}
