# the partition's voters and select buses fill the vertical layers, where the stock adjustments of 0.65 and 0.5 left
# global routing overflowing. a level may hold back more of metal2, where detailed routing also needs room for
# pin access
if {[info exists ::env(METAL2_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
} else {
  set_global_routing_layer_adjustment Metal2 0.15
}
# the partition's tighter slew repair fills Metal3 to about 77%, and at 0.3 a few of its edges stayed over after 30
# extra iterations, which the incremental route after them does not accept (GRT-0116)
if {[info exists ::env(METAL3_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
} else {
  set_global_routing_layer_adjustment Metal3 0.3
}
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
