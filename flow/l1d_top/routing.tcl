# Signal layers and global-route capacity of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine is denser than a partition's band, and some 1,500 partition
# pins and the icache bus feed into it, so global routing keeps more of
# Metal2 and Metal3 than in the partitions. With the partitions' 0.65 and
# 0.5 it was still reducing overflow after 19 extra iterations.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.15
}
