# the partition's voters and select buses fill the vertical layers, where the stock adjustments of 0.65 and 0.5 left
# global routing overflowing; these leave Metal2 and Metal4 about 80% and 65% used in the partition
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
