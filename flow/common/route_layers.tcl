# Global-route capacity by layer

# Keep Metal2 and Metal3 sparse around the pins, where detailed routing
# spends its time. Set here rather than at the floorplan, because the
# placer would read them too and inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
