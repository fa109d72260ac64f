# Global routing layers

# Reserve more of Metal2 and Metal3, where pins crowd, so that detailed
# routing has room and ends sooner.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
