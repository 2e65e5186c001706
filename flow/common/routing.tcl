# Routing layers and capacity
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer

# Leave room on the crowded lower layers, which speeds detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
