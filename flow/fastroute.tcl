# ==========================================================================
#  fastroute.tcl : global routing layers of snipefly
# ==========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access, so it is kept lightest. Metal3 and
# Metal5 carry the buses through the pin channels, where the macros leave
# no other horizontal layer, so Metal3 keeps more than the usual share.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
