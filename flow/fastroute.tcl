# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5

# One reduction on every layer while placing. The global router gets its
# own per-layer values, because the placer inflates cells when it reads
# the stronger ones.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
