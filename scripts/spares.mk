# ==========================================================================
#  spares.mk : spare cell trial, reach check and picture
# ==========================================================================

SPARES_BUILD  = $(FLOW_BUILD)/spares$(RELEASE_SUFFIX)
SPARES_WORK   = $(SPARES_BUILD)/orfs
SPARES_INPUT  = $(SPARES_WORK)/results/ihp-sg13g2/snipefly/base

# The routed database of release 1.0 for the trial, and the layout of the
# release for the check: release 1.1's ECO placed its spares, and the clock
# stage of releases 1.3.1 and 1.4 their own
SPARES_BASE   ?= $(ORFS_RESULTS)
SPARES_DEF    ?= $(RELEASE_DIR)/snipefly.def
SPARES_REPORT ?= $(if $(filter 1.3.1 1.4,$(RELEASE)),$(RELEASE_REPORTS),$(ECO_REPORTS))/spares.rpt

SPARE_REACH     = 300
SPARE_MIN_COUNT = 940
SPARE_CHECK = $(CHECKS_PYTHON) $(CHECKS_DIR)/spare_reach.py --reach $(SPARE_REACH) --min-count $(SPARE_MIN_COUNT) \
    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_SRAM_DIR)/lef/$(SRAM_VIEW).lef

.PHONY: spares-trial spare-reach spare-reach-negative spares-picture spares-table

# --------------------------------------------------------------------------
#  Trial placement
# --------------------------------------------------------------------------

# The clusters are placed on a copy of the routed database with every
# existing cell locked, and nothing is routed.
spares-trial: $(SPARES_BUILD)/spares.def

$(SPARES_BUILD)/spares.def: $(PROJECT_DIR)/flow/spares.tcl $(CHECKS_DIR)/spares_trial.tcl
	mkdir -p $(SPARES_INPUT)
	cp $(SPARES_BASE)/6_final.odb $(SPARES_BASE)/6_final.sdc $(SPARES_INPUT)/
	$(ORFS) WORK_HOME=$(SPARES_WORK) NUM_CORES=4 run RUN_SCRIPT=$(CHECKS_DIR)/spares_trial.tcl \
	    RUN_LOG_NAME_STEM=spares_trial SPARES_REPORT=$(SPARES_BUILD)/spares.rpt \
	    TRIAL_REPORT=$(SPARES_BUILD)/trial.rpt TRIAL_DEF=$@ > $(SPARES_BUILD)/trial.log 2>&1
	@grep -q '^existing cells moved 0$$' $(SPARES_BUILD)/trial.rpt \
	    || { tail -20 $(SPARES_BUILD)/trial.log; echo "FAIL spares-trial: existing cells moved"; exit 1; }
	cat $(SPARES_BUILD)/trial.rpt
	tail -2 $(SPARES_BUILD)/spares.rpt | cut -c1-100

# --------------------------------------------------------------------------
#  Reach and count
# --------------------------------------------------------------------------

spare-reach: $(RELEASE_DIR)/snipefly.gds
	@test -f $(SPARES_DEF) || { echo "FAIL spare_reach: no layout $(SPARES_DEF)"; exit 1; }
	$(SPARE_CHECK) --def $(SPARES_DEF)

# The check must refuse the layout without the cluster that serves its
# farthest cell, and the layout without its spare inverters and NAND2
# gates, which leaves fewer spares than the floor.
spare-reach-negative: $(RELEASE_DIR)/snipefly.gds
	@test -f $(SPARES_DEF) || { echo "FAIL spare_reach: no layout $(SPARES_DEF)"; exit 1; }
	mkdir -p $(SPARES_BUILD)/negative
	cluster=$$($(SPARE_CHECK) --def $(SPARES_DEF) | sed -n 's/^worst distance.* cluster \(c[0-9]*\)$$/\1/p'); \
	test -n "$$cluster" && grep -v -- "- spare_$${cluster}_" $(SPARES_DEF) > $(SPARES_BUILD)/negative/one_less.def
	grep -v -- '- spare_c[0-9]*_\(inv\|nand2\)_' $(SPARES_DEF) > $(SPARES_BUILD)/negative/no_inverters.def
	$(call expect_fail,spare_reach cluster removed,$(SPARES_BUILD)/negative/one_less.log,$(SPARE_CHECK) --def $(SPARES_BUILD)/negative/one_less.def)
	@grep -q 'farther than' $(SPARES_BUILD)/negative/one_less.log
	$(call expect_fail,spare_reach under the floor,$(SPARES_BUILD)/negative/no_inverters.log,$(SPARE_CHECK) --def $(SPARES_BUILD)/negative/no_inverters.def)
	@grep -q 'under the floor' $(SPARES_BUILD)/negative/no_inverters.log

# --------------------------------------------------------------------------
#  Picture
# --------------------------------------------------------------------------

# Spare cells red, each cluster ringed and named, over the placement at
# one pixel a micron.
spares-picture: $(SPARES_BUILD)/spares_small.png

$(SPARES_BUILD)/spares.png: $(SPARES_DEF) $(CHECKS_DIR)/spares_picture.tcl
	mkdir -p $(SPARES_BUILD)
	DEF_FILE=$(SPARES_DEF) IMAGE_FILE=$(SPARES_BUILD)/layout.png DRAW_FILE=$(SPARES_BUILD)/marks.mvg \
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(CHECKS_DIR)/spares_picture.tcl > $(SPARES_BUILD)/picture.log 2>&1
	grep '^Picture:' $(SPARES_BUILD)/picture.log
	magick $(SPARES_BUILD)/layout.png -font DejaVu-Sans -draw "$$(cat $(SPARES_BUILD)/marks.mvg)" $@

$(SPARES_BUILD)/spares_small.png: $(SPARES_BUILD)/spares.png
	magick $< -resize 600x -colors 128 PNG8:$@

# --------------------------------------------------------------------------
#  Cluster table
# --------------------------------------------------------------------------

# The tables of the integration notes, from the report of the stage that
# placed the spares
spares-table: $(RELEASE_DIR)/snipefly.gds
	mkdir -p $(SPARES_BUILD)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/spares_table.py $(if $(filter 1.3.1 1.4,$(RELEASE)),--no-clock) $(SPARES_REPORT) \
	    > $(SPARES_BUILD)/clusters.rst
	wc -l $(SPARES_BUILD)/clusters.rst
