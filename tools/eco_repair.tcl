# ==========================================================================
#  eco_repair.tcl : repair settings of the functional ECO
# ==========================================================================

# The layout tool's setup repair weighs each step's slack against its area,
# and stopped 0.44 ns short on the clip counter, a ripple of 29 gates, with
# 145% of the cells' area free. The ECO's cells are few, so speed is priced
# far above area, and the repair may rebuild logic from nets nearby.
set_opt_config -area_per_period 20 -close_reachable 1 -keep_cones 0 -effort high
