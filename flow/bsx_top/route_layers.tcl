# global routing capacity
# The platform reserves a quarter of every layer, which left one gcell edge in the channel between
# u_part0 and u_part1 one track over with free tracks beside it. A fifth is kept in reserve here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
