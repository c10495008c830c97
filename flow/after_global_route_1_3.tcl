# ==========================================================================
#  after_global_route_1_3.tcl : release 1.3's routes again, then antennas
# ==========================================================================

# The stage's timing repair ends with an incremental route, which left
# edges over capacity where the stage's first full route left none, so
# every net is routed again in full before the antenna repair.
global_route -congestion_iterations 50 -verbose
source $::env(DESIGN_DIR)/after_global_route.tcl
