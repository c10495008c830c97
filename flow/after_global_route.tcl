# ==========================================================================
#  after_global_route.tcl : antenna repair and route segments
# ==========================================================================

# Wires rerouted by the detailed router come out longer than their guides,
# so diodes go in with 30% in hand below the allowed ratios.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The segments, unlike the guides, are not widened, so the congestion
# picture counts each gcell edge's usage from them.
write_global_route_segments $::env(RESULTS_DIR)/route.segments
