# ==========================================================================
#  config_1_3_1.mk : flow settings of release 1.3.1
# ==========================================================================

# Release 1.3.1 is release 1.3's flow with spare clusters ahead of the
# clock tree and a clock stage rebuilt to the insertion limit.
include $(DESIGN_DIR)/config_1_3.mk

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree_1_3_1.tcl

# The placement stage's chains, which the clock stage extends by the spare
# flops into the chain report of the layout
export SCAN_STITCH_REPORT = $(REPORTS_DIR)/scan_chains_placed.rpt

# The table of extracted tap arrivals that the clock balance reads, or
# empty for a balance on estimates (release_1_3_1.mk)
export CLOCK_BALANCE_TABLE
