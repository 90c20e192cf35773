set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the SRAM and cell pins escape on Metal2, so it keeps the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
  set_global_routing_layer_adjustment $layer 0.15
}
