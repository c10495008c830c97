# ============================================================================
# Makefile : build, test and sign-off of snipefly
# ============================================================================

PROJECT_DIR := $(abspath .)
SIGNOFF_CFG := signoff/snipefly.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test signoff-bench early signoff clean-signoff

all: test

include model/Makefile.inc
include flow/flow.mk
include tools/bench.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# Lock, design files and the testbench on the RTL.
signoff-bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design, in every mode and corner.
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CFG) --early $(FLOW_BUILD)/placed.def -j 4 --out $(SIGNOFF_OUT)/early

# The whole sign-off on the final layout.
signoff:
	signoff run $(SIGNOFF_CFG) -j 8 --out $(SIGNOFF_OUT)/full

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

test: model-check model-fault-check signoff-bench
