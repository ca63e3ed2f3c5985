# Signal layers and global-route capacity of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing of the spine ends in Metal2 shorts where global routing
# fills Metal2, since the cells' pins are reached on Metal2 too. Reserves
# of 0.15 on Metal2 and Metal3 left 27,106 violations after the router's
# second pass, 0.3 left 17,485 on the same placement, for 166 global
# overflows instead of 57. Higher reserves overflowed by over a thousand
# gcells (0.45 on Metal2).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
foreach layer {Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.1
}
set_global_routing_layer_adjustment TopMetal1 0.15
