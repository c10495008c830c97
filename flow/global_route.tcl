# ==========================================================================
#  global_route.tcl : layers and capacity ahead of global routing
# ==========================================================================

# The layer adjustments are set at the floorplan, but the placement steps
# do not keep them in the database, so they are set again here.
source $::env(DESIGN_DIR)/fastroute.tcl
