# Signal layers and global-route capacity of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing of the spine ends in Metal2 shorts where global routing
# fills Metal2, since the cells' pins are reached on Metal2 too. A reserve
# of 0.3 on Metal2 and Metal3 gives fewer routing violations than 0.15 at
# the cost of some global overflows, and higher reserves overflow heavily.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
foreach layer {Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.1
}
set_global_routing_layer_adjustment TopMetal1 0.15
