# ==========================================================================
#  config_1_3.mk : flow settings of release 1.3
# ==========================================================================

# Release 1.3 keeps release 1.0's floorplan, pins, grid, placement and
# routing settings, so that its macros, pins and grid stay those of the
# earlier releases. The outline and the clock stage differ.
include $(DESIGN_DIR)/config.mk

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------

# The die and core are release 1.2's, whatever the size of this netlist.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan_1_3.tcl

# --------------------------------------------------------------------------
#  Global route
# --------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/after_global_route_1_3.tcl

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

# clock_tree_1_3.tcl gives every gated branch taps of its own, chooses
# smaller pads and hub cells, and spreads the heads over as many centre
# hubs as the fanout limit needs. The tree builder sizes the leaf trees
# from inverters no larger than its loads need.
export PRE_CTS_TCL    = $(DESIGN_DIR)/clock_tree_1_3.tcl
export CTS_LEAF_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CTS_ARGS       = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                        -distance_between_buffers $(CTS_BUF_DISTANCE) \
                        -max_skew $(CTS_MAX_SKEW) -repair_clock_nets \
                        -buf_list "$(CTS_LEAF_CELLS)"
