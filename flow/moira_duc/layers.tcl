# Top global routing capacity, read by the routing stage and the repair stage after it

# Give back upright Metal2 capacity, because the banks leave the gather column as the only way north
set_global_routing_layer_adjustment Metal2 0.40

# Give back Metal3 capacity as well, where the window buses leave the gather column eastward
set_global_routing_layer_adjustment Metal3 0.35
