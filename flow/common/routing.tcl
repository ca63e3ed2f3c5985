# Signal layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing slows down most where Metal2 is crowded, so global
# routing leaves more of Metal2 and Metal3 free than of the layers above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer {Metal4 Metal5 TopMetal1} {
  if { [[[ord::get_db] getTech] findLayer $layer] ne "NULL" } {
    set_global_routing_layer_adjustment $layer 0.15
  }
}
