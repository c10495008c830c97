# ==========================================================================
#  fastroute.tcl : global routing layers of snipefly
# ==========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock trunks, hubs and taps stay off Metal2, whose resistance per micron
# is about four times that of Metal4 and Metal5.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access, so it keeps the largest reserve.
# At 0.5 the crossbar's mux trees in the south-east spine still overflowed
# by a track or two on a few gcell edges, and the detailed router has ended
# every run without a violation, so 0.4 is kept.
# The macros block Metal2 to Metal4, so the pin-channel mouths have only
# Metal3 and Metal5 across them, and the die-edge ring is the only vertical
# way past a macro column. Both layers of each direction therefore keep a
# small reserve, which the detailed router was seen to need no more than.
# A flow that sets METAL2_ROUTE_RESERVE keeps that share instead.
set metal2_reserve 0.4
if {[info exists ::env(METAL2_ROUTE_RESERVE)]} {
    set metal2_reserve $::env(METAL2_ROUTE_RESERVE)
}
set_global_routing_layer_adjustment Metal2 $metal2_reserve
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
