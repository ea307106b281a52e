# Metal2 and Metal3 carry the cells' pin access, so global route leaves them
# the most room. The placer never sees these values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
