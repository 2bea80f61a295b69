# GLOBAL ROUTING CAPACITY
# Metal2 and Metal3 carry most pin access, so they lose the most capacity,
# which spreads the demand upwards and shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
