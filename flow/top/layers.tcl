# Routing layers of mci_top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back 0.2 of each layer for detailed routing
# The channels carry the bus, the pixel streams and the scan outputs past sparse
# cells, and with 0.3 held back the lower halves of c1 and c2 overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
