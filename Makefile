# ============================================================================
# Makefile : build, test and sign-off of snipefly
# ============================================================================

PROJECT_DIR := $(abspath .)
SIGNOFF_CFG := signoff/snipefly_1_3.toml
SIGNOFF_CFG_1_4 := signoff/snipefly_1_4.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test signoff-bench signoff-bench-seed2 early signoff clean-signoff

all: test

include model/Makefile.inc
include flow/flow.mk
include flow/release_1_3.mk
include flow/release_1_3_1.mk
include flow/release_1_4.mk
include tools/bench.mk
include tools/collide.mk
include tools/abort.mk
include tools/mutant_equiv.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/pictures.mk
include scripts/views.mk
include scripts/dropin.mk
include scripts/feed.mk
include scripts/power.mk
include scripts/reset_reach.mk
include formal/formal.mk
include eco/release_1_2.mk

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SPARE_CHECKS = spare-reach spare-reach-negative

# Jobs of a whole sign-off run; each takes memory, so fewer serve beside
# other runs.
SIGNOFF_JOBS ?= 12

# Release 1.3's sign-off configuration, and release 1.2's
SIGNOFF_CFG_1_2 := signoff/snipefly_1_2.toml

# Lock, design files, the testbench, coverage and mutants on release 1.4's
# RTL with the locked testbench, with the mutant check's default and second
# draw, and the same on releases 1.3 and 1.2
.PHONY: signoff-bench-1.3 signoff-bench-seed2-1.3 signoff-bench-1.2 signoff-bench-seed2-1.2
signoff-bench: release-1.2-sources
	signoff run $(SIGNOFF_CFG_1_4) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench_1_4

signoff-bench-1.3: release-1.2-sources
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench_1_3

signoff-bench-seed2: release-1.2-sources
	signoff run $(SIGNOFF_CFG_1_4) --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out $(SIGNOFF_OUT)/bench_seed2_1_4

signoff-bench-seed2-1.3: release-1.2-sources
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out $(SIGNOFF_OUT)/bench_seed2_1_3

signoff-bench-1.2: release-1.2-sources
	signoff run $(SIGNOFF_CFG_1_2) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

signoff-bench-seed2-1.2: release-1.2-sources
	signoff run $(SIGNOFF_CFG_1_2) --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out $(SIGNOFF_OUT)/bench_seed2

# Constraints and taps on the placed design, in every mode and corner:
# release 1.4's placement, release 1.3.1's, release 1.3's, and release
# 1.0's, which release 1.1's settings time
.PHONY: early-1.3.1 early-1.3 early-1.0
early: release-1.2-sources $(R14_BUILD)/placed.def
	signoff run $(SIGNOFF_CFG_1_4) --early $(R14_BUILD)/placed.def -j 4 --out $(SIGNOFF_OUT)/early_1_4

early-1.3.1: release-1.2-sources $(R131_BUILD)/placed.def
	signoff run $(SIGNOFF_CFG_1_3_1) --early $(R131_BUILD)/placed.def -j 4 --out $(SIGNOFF_OUT)/early_1_3_1

early-1.3: release-1.2-sources $(R13_BUILD)/placed.def
	signoff run $(SIGNOFF_CFG) --early $(R13_BUILD)/placed.def -j 4 --out $(SIGNOFF_OUT)/early_1_3

early-1.0: $(FLOW_BUILD)/placed.def
	signoff run signoff/snipefly.toml --early $(FLOW_BUILD)/placed.def -j 4 --out $(SIGNOFF_OUT)/early

# The release sign-off of release 1.3, a new layout from its own RTL, then
# the own checks that read its results: scan shift, electromigration, clock
# tree, scan enable, TopMetal layers, the layout gate, the outline after
# routing, the equivalence of its final netlist, the gate enables, the
# drop-in check against release 1.2, and IR drop fed at the chip's straps.
# The release compares its figures with runs/signoff.csv, which only a run
# of its own may write.
.PHONY: signoff-record views-1.3 signoff-1.3 signoff-record-1.3 signoff-1.2 signoff-record-1.2 signoff-1.2-checks \
    signoff-1.1 signoff-1.0
views-1.3: final-1.3
	$(MAKE) RELEASE=1.3 $(FLOW_BUILD)/views_1_3/snipefly_fast.lib

signoff-1.3: final-1.3 synth-1.3 release-1.2-sources views-1.3
	signoff run $(SIGNOFF_CFG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_3; status=$$?; \
	$(MAKE) -k RELEASE=1.3 views-check views-check-negative checks scan-enable-timing-negative flow-gate \
	    check-floorplan-routed equiv-1.3 gate-enable-timing check-dropin ir-feed em-feed || status=1; exit $$status

signoff-record-1.3: final-1.3 synth-1.3 release-1.2-sources views-1.3
	signoff run $(SIGNOFF_CFG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_3

# The release on offer is release 1.4.
signoff: signoff-1.4
signoff-record: signoff-record-1.4

# Release 1.4, the mended RTL of the register port and resets, laid out by
# release 1.3.1's flow, with release 1.3.1's own checks and those of the
# mended faults: the aborted-access bench and the reach of each reset
SIGNOFF_1_4_RTL_CHECKS = bench-abort bench-abort-negative reset-reach reset-reach-negative

.PHONY: views-1.4 signoff-1.4 signoff-record-1.4 signoff-1.4-checks
views-1.4: final-1.4
	$(MAKE) RELEASE=1.4 $(FLOW_BUILD)/views_1_4/snipefly_fast.lib

signoff-1.4: final-1.4 synth-1.4 release-1.2-sources views-1.4
	signoff run $(SIGNOFF_CFG_1_4) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_4; status=$$?; \
	$(MAKE) -k RELEASE=1.4 signoff-1.4-checks || status=1; exit $$status

signoff-1.4-checks:
	$(MAKE) -k views-check views-check-negative checks scan-enable-timing-negative flow-gate check-floorplan-routed \
	    equiv-1.4 gate-enable-timing-1.4 check-dropin ir-feed em-feed clock-budget $(SPARE_CHECKS) \
	    $(SIGNOFF_1_4_RTL_CHECKS)

signoff-record-1.4: final-1.4 synth-1.4 release-1.2-sources views-1.4
	signoff run $(SIGNOFF_CFG_1_4) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_4

# Release 1.3.1, release 1.3's synthesis laid out anew with spare cells and
# a clock tree rebuilt to its insertion limit, with the same own checks as
# release 1.3 and the spare cells' reach
SIGNOFF_CFG_1_3_1 := signoff/snipefly_1_3_1.toml

.PHONY: views-1.3.1 signoff-1.3.1 signoff-record-1.3.1 signoff-1.3.1-checks
views-1.3.1: final-1.3.1
	$(MAKE) RELEASE=1.3.1 $(FLOW_BUILD)/views_1_3_1/snipefly_fast.lib

signoff-1.3.1: final-1.3.1 synth-1.3 release-1.2-sources views-1.3.1
	signoff run $(SIGNOFF_CFG_1_3_1) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_3_1; status=$$?; \
	$(MAKE) -k RELEASE=1.3.1 signoff-1.3.1-checks || status=1; exit $$status

signoff-1.3.1-checks:
	$(MAKE) -k views-check views-check-negative checks scan-enable-timing-negative flow-gate check-floorplan-routed \
	    equiv-1.3.1 gate-enable-timing-1.3.1 check-dropin ir-feed em-feed clock-budget $(SPARE_CHECKS)

signoff-record-1.3.1: final-1.3.1 synth-1.3 release-1.2-sources views-1.3.1
	signoff run $(SIGNOFF_CFG_1_3_1) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_3_1

# Release 1.2, built from release 1.0's layout through both ECOs, with its
# own checks, among them the equivalence of every earlier release's final
# netlist, the spare cells' reach and the layers that the metal-only change
# touched
signoff-1.2: final eco-function eco-metal synth-1.2
	$(MAKE) RELEASE=1.2 views
	signoff run $(SIGNOFF_CFG_1_2) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	$(MAKE) RELEASE=1.2 signoff-1.2-checks || status=1; exit $$status

signoff-1.2-checks:
	$(MAKE) checks scan-enable-timing-negative flow-gate check-floorplan-routed equiv-final equiv-eco equiv-1.2 \
	    $(SPARE_CHECKS) ir-feed em-feed metal-layers

signoff-record-1.2: final eco-function eco-metal synth-1.2
	$(MAKE) RELEASE=1.2 views
	signoff run $(SIGNOFF_CFG_1_2) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full

# Release 1.1, the start of the metal-only ECO, with its own RTL
signoff-1.1: final eco-function
	signoff run signoff/snipefly.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_1

# Release 1.0, the start of the ECO, with its own RTL
signoff-1.0: final
	signoff run signoff/snipefly_1_0.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_1_0

# The kit's extra DRC rules, apart from the sign-off run. With more than two
# jobs the sign-off command cuts the deck into parts by rule and runs up to
# four at once, the latch-up rules in parts of their own; with two or fewer
# it runs the deck whole on one core, which took over five hours here. Each
# part holds 2 to 4 GB.
.PHONY: full-drc full-drc-1.4 full-drc-1.3.1 full-drc-1.3 full-drc-1.2 full-drc-1.1 full-drc-1.0
full-drc: full-drc-1.4

full-drc-1.4: final-1.4
	signoff run signoff/snipefly_full_drc.toml -D layout=release_1_4 -D synth=synth_1_4 --only drc -j 8 \
	    --out $(SIGNOFF_OUT)/full_drc_1_4

full-drc-1.3.1: final-1.3.1
	signoff run signoff/snipefly_full_drc.toml -D layout=release_1_3_1 -D synth=synth_1_3 --only drc -j 8 \
	    --out $(SIGNOFF_OUT)/full_drc_1_3_1

full-drc-1.3: final-1.3
	signoff run signoff/snipefly_full_drc.toml -D layout=release_1_3 -D synth=synth_1_3 --only drc -j 8 \
	    --out $(SIGNOFF_OUT)/full_drc_1_3

full-drc-1.2: eco-metal
	signoff run signoff/snipefly_full_drc.toml --only drc -j 8 --out $(SIGNOFF_OUT)/full_drc_1_2

full-drc-1.1: eco-function
	signoff run signoff/snipefly_full_drc.toml -D layout=release_1_1 -D synth=synth_1_1 --only drc -j 8 \
	    --out $(SIGNOFF_OUT)/full_drc

full-drc-1.0: final
	signoff run signoff/snipefly_full_drc.toml -D layout=final -D synth=synth --only drc -j 8 \
	    --out $(SIGNOFF_OUT)/full_drc_1_0

# ----------------------------------------------------------------------------
# Power of release 1.2 over the workload window
# ----------------------------------------------------------------------------

# The power check and its timing over the workload window, from the first
# scan header to the last delta word, and the breakdown of that figure.
# Release 1.2's layout and sign-off stay as they are.
.PHONY: power-window-1.2 power-breakdown-window-1.2
power-window-1.2: eco-metal synth-1.2 release-1.2-sources
	signoff run signoff/snipefly_1_2_window.toml --only power,slack -j 4 --out $(SIGNOFF_OUT)/power_window_1_2

power-breakdown-window-1.2:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/power_window_1_2 POWER_OUT=build/power_window_1_2

# ----------------------------------------------------------------------------
# Power of release 1.3 over the whole workload run
# ----------------------------------------------------------------------------

# Release 1.3 signs off over the window, so its whole-run figure, against
# which the 60 mW target stands, is measured apart as R26 measured release
# 1.2's.
.PHONY: power-whole-1.3 power-breakdown-whole-1.3
power-whole-1.3: final-1.3 synth-1.3
	signoff run signoff/snipefly_1_3_whole.toml --only power,slack -j 4 --out $(SIGNOFF_OUT)/power_whole_1_3

power-breakdown-whole-1.3:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/power_whole_1_3 POWER_OUT=build/power_whole_1_3 POWER_WHATIF=0

# The same for release 1.3.1
.PHONY: power-whole-1.3.1 power-breakdown-whole-1.3.1 power-breakdown-window-1.3.1
power-whole-1.3.1: final-1.3.1 synth-1.3 views-1.3.1
	signoff run signoff/snipefly_1_3_1_whole.toml --only power,slack -j 4 --out $(SIGNOFF_OUT)/power_whole_1_3_1

power-breakdown-whole-1.3.1:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/power_whole_1_3_1 POWER_OUT=build/power_whole_1_3_1 POWER_WHATIF=0

power-breakdown-window-1.3.1:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/full_1_3_1 POWER_OUT=build/power_window_1_3_1 POWER_WHATIF=0

# The same for release 1.4
.PHONY: power-whole-1.4 power-breakdown-whole-1.4 power-breakdown-window-1.4
power-whole-1.4: final-1.4 synth-1.4 views-1.4
	signoff run signoff/snipefly_1_4_whole.toml --only power,slack -j 4 --out $(SIGNOFF_OUT)/power_whole_1_4

power-breakdown-whole-1.4:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/power_whole_1_4 POWER_OUT=build/power_whole_1_4 POWER_WHATIF=0

power-breakdown-window-1.4:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/full_1_4 POWER_OUT=build/power_window_1_4 POWER_WHATIF=0

# The breakdown of release 1.3's signed-off power, over the window
.PHONY: power-breakdown-window-1.3
power-breakdown-window-1.3:
	$(MAKE) power-breakdown POWER_SIGNOFF=$(SIGNOFF_OUT)/full_1_3 POWER_OUT=build/power_window_1_3 POWER_WHATIF=0

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

# The RTL checks of release 1.4 with the locked testbench come first, with
# the collision tests on releases 1.2, 1.3 and 1.4, the aborted-access bench,
# the reach of each reset and the formal proofs, then release 1.4's flow at
# full size through detailed routing with the checks on each stage's layout.
test: model-check model-fault-check signoff-bench bench-groups-1.4 bench-random-1.4 xcheck-1.4 \
    xcheck-negative bench-collide bench-collide-negative bench-abort bench-abort-negative reset-reach \
    reset-reach-negative formal-mutant99 formal-mutant99-negative formal-mutant23 formal-mutant23-negative
	$(MAKE) synth-1.4 equiv-synth-1.4
	$(MAKE) place-1.4 check-floorplan-1.4 check-floorplan-negative-1.4 early checks-placed
	$(MAKE) final-1.4 equiv-1.4 flow-gate flow-gate-negative check-floorplan-routed check-floorplan-routed-negative \
	    scan-shift checks-negative check-dropin-layout check-dropin-negative gate-enable-timing-1.4 \
	    gate-enable-timing-negative-1.4 spare-reach spare-reach-negative

# ----------------------------------------------------------------------------
# Gate on the flow's last layout
# ----------------------------------------------------------------------------

GATE_DIR     := build/gate
GATE_REPORTS  = $(RELEASE_REPORTS)
GATE_LOG      = $(RELEASE_LOGS)/6_0_$(RELEASE_STAGE).log
GATE_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GATE_RUN      = GATE_LEFS="$(GATE_LEFS)" GATE_DEF=$(RELEASE_DIR)/snipefly.def \
                openroad -no_init -no_splash -threads 4 -exit scripts/flow_gate.tcl

.PHONY: flow-gate flow-gate-negative

# Illegal macros, unconnected supplies, unrouted nets, router violations and
# negative slack, each unless signoff/pending lists it
flow-gate: $(RELEASE_DIR)/snipefly.gds
	mkdir -p $(GATE_DIR)
	$(GATE_RUN) > $(GATE_DIR)/gate.log 2>&1 || { tail -20 $(GATE_DIR)/gate.log; exit 1; }
	$(ROUTE_OVERFLOW) $(GATE_LOG) --out $(GATE_DIR)/overflow.txt
	python3 scripts/flow_gate.py --gate-log $(GATE_DIR)/gate.log \
	    --metrics $(RELEASE_LOGS)/6_report.json \
	    --drc $(GATE_REPORTS)/$(RELEASE_STAGE)_drc.rpt \
	    --overflow $(GATE_DIR)/overflow.txt

# Each deliberate fault must fail the gate: an unrouted net, a supply pin
# left open, a macro off its place, overflow ahead of the detailed routes,
# and a log whose detailed routes can't be found
flow-gate-negative: $(RELEASE_DIR)/snipefly.gds
	mkdir -p $(GATE_DIR)
	$(ROUTE_OVERFLOW) $(GATE_LOG) --out $(GATE_DIR)/overflow.txt
	for fault in unrouted supply macro; do \
	    GATE_BREAK=$$fault $(GATE_RUN) > $(GATE_DIR)/bad_$$fault.log 2>&1 || exit 1; \
	    if python3 scripts/flow_gate.py --gate-log $(GATE_DIR)/bad_$$fault.log \
	        --metrics $(RELEASE_LOGS)/6_report.json \
	        --drc $(GATE_REPORTS)/$(RELEASE_STAGE)_drc.rpt \
	        --overflow $(GATE_DIR)/overflow.txt \
	        > $(GATE_DIR)/bad_$$fault.txt; then \
	        echo "FLOW GATE NEGATIVE FAIL: $$fault was not caught"; exit 1; \
	    fi; \
	    grep FAIL $(GATE_DIR)/bad_$$fault.txt; \
	done
	$(call route_log_overflowed,$(GATE_LOG),$(GATE_DIR)/bad_overflow.log)
	$(ROUTE_OVERFLOW) $(GATE_DIR)/bad_overflow.log --out $(GATE_DIR)/bad_overflow.txt
	if python3 scripts/flow_gate.py --gate-log $(GATE_DIR)/gate.log \
	    --metrics $(RELEASE_LOGS)/6_report.json \
	    --drc $(GATE_REPORTS)/$(RELEASE_STAGE)_drc.rpt \
	    --overflow $(GATE_DIR)/bad_overflow.txt > $(GATE_DIR)/bad_overflow_gate.txt; then \
	    echo "FLOW GATE NEGATIVE FAIL: overflow was not caught"; exit 1; \
	fi
	grep -E '^FAIL +first global-route overflow +2$$' $(GATE_DIR)/bad_overflow_gate.txt
	$(call route_log_cut,$(GATE_LOG),$(GATE_DIR)/bad_cut.log)
	if $(ROUTE_OVERFLOW) $(GATE_DIR)/bad_cut.log --out $(GATE_DIR)/bad_cut.txt; then \
	    echo "FLOW GATE NEGATIVE FAIL: a log without detailed routes was read"; exit 1; \
	fi
	echo "FLOW GATE NEGATIVE PASS: every deliberate fault was caught"
