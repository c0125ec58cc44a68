# Traunsee-COR global routing layers

# Reserve more of Metal2 and Metal3 than of the upper layers, because crowding the lower
# layers slows detailed routing far more than it helps the global router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
puts "global route: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), adjustments 0.65, 0.5, 0.15, 0.15"
