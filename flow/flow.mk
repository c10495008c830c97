# ==========================================================================
#  flow.mk : synthesis, floorplan and placement of snipefly
# ==========================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_DIR     = $(PROJECT_DIR)/flow
ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/base
FLOW_SCRIPTS = $(addprefix $(FLOW_DIR)/,config.mk geometry.tcl floorplan.tcl tracks.tcl pins.tcl \
    scan.tcl scan_cells.tcl macros.tcl rows.tcl anchors.tcl pdn.tcl fastroute.tcl)

# The platform bars sg13g2_slgcp_1, which the clock-gate wrapper instantiates,
# so the list is given here in full.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
    PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Writes the DEF of a stage beside its database.
define write_def
	ODB_FILE=$(ORFS_RESULTS)/$(1).odb DEF_FILE=$(FLOW_BUILD)/$(2).def \
	    $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_BUILD)/$(2).def.log 2>&1
endef

.PHONY: synth floorplan place cts

# --------------------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------------------

synth: $(ORFS_RESULTS)/1_synth.odb

$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SYNTH_SDC)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/floorplan.def

$(FLOW_BUILD)/floorplan.def: $(ORFS_RESULTS)/1_synth.odb $(FLOW_SCRIPTS)
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan,floorplan)

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------

place: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/floorplan.def
	$(ORFS) do-place
	$(call write_def,3_place,placed)

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

cts: $(FLOW_BUILD)/cts.def

$(FLOW_BUILD)/cts.def: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/cts.tcl
	$(ORFS) do-cts
	$(call write_def,4_cts,cts)

# --------------------------------------------------------------------------
#  Timing by path class
# --------------------------------------------------------------------------

.PHONY: place-timing cts-timing
place-timing: $(FLOW_BUILD)/reports/place/classes.txt
cts-timing: $(FLOW_BUILD)/reports/cts/classes.txt

TIMING_LIBS = \
    SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib" \
    FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_fast_1p32V_m55C.lib"

# $(1) database, $(2) report folder, $(3) 1 behind the clock tree
define report_timing
	mkdir -p $(2)
	ODB_FILE=$(ORFS_RESULTS)/$(1).odb SDC_FILE=$(SYNTH_SDC) REPORT_DIR=$(2) CLOCK_TREE_BUILT=$(3) \
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) $(TIMING_LIBS) \
	    $(PNR_RUN) $(FLOW_DIR)/report_timing.tcl > $(2)/report.log 2>&1
	cat $(2)/summary.txt $(2)/classes.txt
endef

$(FLOW_BUILD)/reports/place/classes.txt: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/report_timing.tcl
	$(call report_timing,3_place,$(dir $@),0)

$(FLOW_BUILD)/reports/cts/classes.txt: $(FLOW_BUILD)/cts.def $(FLOW_DIR)/report_timing.tcl
	$(call report_timing,4_cts,$(dir $@),1)

# --------------------------------------------------------------------------
#  Pictures
# --------------------------------------------------------------------------

PICTURES = $(FLOW_BUILD)/pictures

.PHONY: pictures
pictures: $(PICTURES)/placed_small.png

# The viewer leaves out cells that come out under a pixel, so the small
# picture is scaled down from the large one.
$(PICTURES)/placed.png: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/picture.tcl
	mkdir -p $(PICTURES)
	DEF_FILE=$< PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	IMAGE_FILE=$@ IMAGE_WIDTH=2000 \
	    openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(PICTURES)/placed.log 2>&1

$(PICTURES)/placed_small.png: $(PICTURES)/placed.png
	magick $< -resize 600x $@

# --------------------------------------------------------------------------
#  Floorplan and scan targets
# --------------------------------------------------------------------------

CHECK_FLOORPLAN = FLOW_CONFIG=$(FLOW_DIR)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
    openroad -exit -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-negative

check-floorplan: $(FLOW_BUILD)/placed.def
	DEF_FILE=$< $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|MISS) |CHECK' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The check must refuse a layout with afe_valid moved to the west edge.
check-floorplan-negative: $(FLOW_BUILD)/placed.def
	mkdir -p $(FLOW_BUILD)/negative
	sed '/- afe_valid + NET/,/PLACED\|FIXED/ s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 100 1000000 )/' \
	    $< > $(FLOW_BUILD)/negative/pin_on_west.def
	if DEF_FILE=$(FLOW_BUILD)/negative/pin_on_west.def $(CHECK_FLOORPLAN) \
	    > $(FLOW_BUILD)/negative/check.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -E '^MISS +pin sides .*afe_valid on \{west\}' $(FLOW_BUILD)/negative/check.log
