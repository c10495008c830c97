# ==========================================================================
#  cts.tcl : constraints and repair after the clock tree
# ==========================================================================

# The port budgets count from the mean arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# timing repair that the stage skipped runs afterwards.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
