# ==========================================================================
#  config_1_4.mk : flow settings of release 1.4
# ==========================================================================

# Release 1.4 is release 1.3.1's flow on release 1.4's synthesis.
include $(DESIGN_DIR)/config_1_3_1.mk

# --------------------------------------------------------------------------
#  Scan
# --------------------------------------------------------------------------

# Each reset now passes two clocked stages, whose first stage the timing
# repair of global placement buffered.
export SYNC_NETS_FIXED = 1

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------

# The crossbar's mux trees, the densest logic of the block, landed at the
# south-west corner of coefficient bank 4, where the macro blocks Metal2 to
# Metal4, and global routing kept 8 tracks over capacity there. The
# placer's routability mode swells cells until estimated demand meets
# capacity, so it aims at 90% of capacity, to leave room for the routes
# that repair adds after placement.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# --------------------------------------------------------------------------
#  Routing
# --------------------------------------------------------------------------

# With the placement above, the routes of the power recovery still kept one
# Metal2 track over capacity in a gcell that the east macro column cuts in
# part, where nets from the column's channels turn north along its edge.
# Metal2 keeps 35% of its tracks for pin access there instead of 40%.
export METAL2_ROUTE_RESERVE = 0.35
