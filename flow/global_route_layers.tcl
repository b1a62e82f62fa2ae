# Detailed routing slows on a crowded Metal2: global routing leaves more of Metal2 and Metal3 free than the placer assumed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
