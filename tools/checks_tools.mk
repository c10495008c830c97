# ==========================================================================
#  checks_tools.mk : tool commands of the own checks
# ==========================================================================

ifndef CHECKS_TOOLS_MK
CHECKS_TOOLS_MK := 1

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/tools/tools.mk

CHECKS_THREADS ?= 4

# Layout scripts run in laypnr, the scan shift in poppy's Verilator
# interface, which builds the 100,000-cell netlist in seconds.
CHECKS_PNR = $(PNR_EXE) -exit -threads $(CHECKS_THREADS)
CHECKS_SIM = poppy verilate

# Global-route overflow from a layout step's log (tools/route_overflow.py),
# and two bad logs for the flow gate's negative: the router's incremental
# overflow message ahead of the end of each global route, and a log cut
# before its detailed routes.
ROUTE_OVERFLOW = python3 $(PROJECT_DIR)/tools/route_overflow.py
route_log_overflowed = awk '/LPN-0001\] global_route:/ { print "[INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks." } { print }' $(1) > $(2)
route_log_cut = grep -v 'DRT-0194' $(1) > $(2)

endif
