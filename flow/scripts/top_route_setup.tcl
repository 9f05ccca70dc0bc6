# Top global route settings

# Derate the routing layers by 5% in place of the platform's 25%. The
# channels between the tile rows hold the spine registers beside the tile
# pins, and with the stock derating their wires spill over the tiles, where
# only M7 is free.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
