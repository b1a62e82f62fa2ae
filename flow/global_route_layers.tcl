# routing range
# The router blocks a layer over a macro when the layers on both sides of it are blocked there, and it counts a
# layer outside the routing range as blocked. With Metal5 on top of the range and the SRAMs obstructing Metal4,
# Metal5 over every SRAM would lose all its tracks, although the abstracts leave it free. TopMetal1 joins the range
# with no capacity, so it carries no signal and Metal5 keeps its tracks over the SRAMs.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Global routing keeps part of every layer free for the detailed router. Metal2 carries most pin access and keeps
# more in reserve; the store channels are short of east-west tracks on Metal3 and Metal5 (run P12).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
