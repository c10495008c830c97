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

endif
