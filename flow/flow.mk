# ==========================================================================
#  flow.mk : layout flow of snipefly, netlist to hand-off views
# ==========================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_DIR     = $(PROJECT_DIR)/flow
ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/base

# Release 1.1 is release 1.0's layout after the functional ECO, in a flow
# variant of its own, and release 1.2 is release 1.1's after a metal-only
# ECO, in another.
ECO_VARIANT = release_1_1
ECO_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/$(ECO_VARIANT)
ECO_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/$(ECO_VARIANT)
ECO_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/snipefly/$(ECO_VARIANT)
ECO_BUILD   = $(FLOW_BUILD)/release_1_1

# The release whose layout the views, the timing classes, the pictures and
# the project's checks read: 1.4 unless RELEASE names 1.1, 1.2, 1.3 or
# 1.3.1. The layout steps of releases 1.3, 1.3.1 and 1.4 leave one log,
# which joins those of their routing stages.
RELEASE ?= 1.4
ifeq ($(RELEASE),1.1)
RELEASE_VARIANT = $(ECO_VARIANT)
RELEASE_DIR     = $(ECO_BUILD)
RELEASE_STAGE   = eco_function
RELEASE_EQUIV   = equiv-eco
else ifeq ($(RELEASE),1.2)
RELEASE_VARIANT = $(METAL_VARIANT)
RELEASE_DIR     = $(METAL_BUILD)
RELEASE_STAGE   = eco_metal
RELEASE_EQUIV   = equiv-1.2
else ifeq ($(RELEASE),1.4)
RELEASE_VARIANT = release_1_4
RELEASE_DIR     = $(FLOW_BUILD)/release_1_4
RELEASE_STAGE   = layout
RELEASE_EQUIV   = equiv-1.4
else ifeq ($(RELEASE),1.3.1)
RELEASE_VARIANT = release_1_3_1
RELEASE_DIR     = $(FLOW_BUILD)/release_1_3_1
RELEASE_STAGE   = layout
RELEASE_EQUIV   = equiv-1.3.1
else
RELEASE_VARIANT = release_1_3
RELEASE_DIR     = $(FLOW_BUILD)/release_1_3
RELEASE_STAGE   = layout
RELEASE_EQUIV   = equiv-1.3
endif
# Suffix of the folders of a new layout's views, checks and sign-off runs
RELEASE_SUFFIX  = $(if $(filter 1.3 1.3.1 1.4,$(RELEASE)),_$(subst .,_,$(RELEASE)),)
RELEASE_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/$(RELEASE_VARIANT)
RELEASE_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/snipefly/$(RELEASE_VARIANT)
FLOW_SCRIPTS = $(addprefix $(FLOW_DIR)/,config.mk geometry.tcl floorplan.tcl tracks.tcl pins.tcl \
    scan.tcl scan_cells.tcl macros.tcl rows.tcl anchors.tcl pdn.tcl fastroute.tcl layer_rc.tcl parasitics.tcl)

# The platform bars sg13g2_slgcp_1, which the clock-gate wrapper instantiates,
# so the list is given here in full.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
    PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stage inputs by content
$(eval $(call content_stamp,flow_synth,$(SYNTH_SDC)))
$(eval $(call content_stamp,floorplan,$(FLOW_SCRIPTS)))
$(eval $(call content_stamp,place,$(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call content_stamp,cts,$(addprefix $(FLOW_DIR)/,clock_tree.tcl cts.tcl sram_clocks.tcl) $(PROJECT_DIR)/tools/cts.mk))
$(eval $(call content_stamp,grt,$(addprefix $(FLOW_DIR)/,global_route.tcl fastroute.tcl after_global_route.tcl)))
$(eval $(call content_stamp,eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/parasitics.tcl))
$(eval $(call content_stamp,views,$(FLOW_DIR)/views.tcl $(FLOW_DIR)/parasitics.tcl))

# Writes the DEF of a stage beside its database.
define write_def
	ODB_FILE=$(ORFS_RESULTS)/$(1).odb DEF_FILE=$(FLOW_BUILD)/$(2).def \
	    $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_BUILD)/$(2).def.log 2>&1
endef

.PHONY: synth floorplan place cts grt route eco final

# --------------------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------------------

synth: $(ORFS_RESULTS)/1_synth.odb

$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(STAMP_DIR)/flow_synth.sum
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/floorplan.def

$(FLOW_BUILD)/floorplan.def: $(ORFS_RESULTS)/1_synth.odb $(STAMP_DIR)/floorplan.sum
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan,floorplan)

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------

place: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/floorplan.def $(STAMP_DIR)/place.sum
	$(ORFS) do-place
	$(call write_def,3_place,placed)

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

cts: $(FLOW_BUILD)/cts.def

$(FLOW_BUILD)/cts.def: $(FLOW_BUILD)/placed.def $(STAMP_DIR)/cts.sum
	$(ORFS) do-cts
	$(call write_def,4_cts,cts)

# --------------------------------------------------------------------------
#  Global route
# --------------------------------------------------------------------------

grt: $(FLOW_BUILD)/grt.def

$(FLOW_BUILD)/grt.def: $(FLOW_BUILD)/cts.def $(STAMP_DIR)/grt.sum
	$(ORFS) do-5_1_grt
	$(call write_def,5_1_grt,grt)

# --------------------------------------------------------------------------
#  Detailed route and fill
# --------------------------------------------------------------------------

route: $(FLOW_BUILD)/routed.def

$(FLOW_BUILD)/routed.def: $(FLOW_BUILD)/grt.def
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route,routed)

# --------------------------------------------------------------------------
#  ECO on the routed layout
# --------------------------------------------------------------------------

# The ECO reads the routed database and writes the one that the final
# report reads, in place of metal fill, which this block does not use.
eco: $(FLOW_BUILD)/eco.def

$(FLOW_BUILD)/eco.def: $(FLOW_BUILD)/routed.def $(STAMP_DIR)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(FLOW_BUILD)/eco_run.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/eco_run.log; exit 1; }
	cat $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/base/eco.rpt
	$(call write_def,6_1_fill,eco)

# --------------------------------------------------------------------------
#  Final report, GDS and netlist
# --------------------------------------------------------------------------

FINAL_DIR = $(FLOW_BUILD)/final

final: $(FINAL_DIR)/snipefly.gds

$(FINAL_DIR)/snipefly.gds: $(FLOW_BUILD)/eco.def
	$(ORFS) do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/snipefly.def
	cp $(ORFS_RESULTS)/6_final.v   $(FINAL_DIR)/snipefly.v
	cp $(ORFS_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
#  Release 1.1: functional ECO on release 1.0's routed layout
# --------------------------------------------------------------------------

# The patch is taken from the syntheses of both releases and applied to
# release 1.0's final database.
SPARES_TCL  = $(wildcard $(FLOW_DIR)/spares.tcl)

$(eval $(call content_stamp,eco_patch,$(FLOW_DIR)/eco_patch.py))
$(eval $(call content_stamp,eco_function,$(FLOW_DIR)/eco_function.tcl $(FLOW_DIR)/parasitics.tcl \
    $(FLOW_DIR)/scan_cells.tcl $(SPARES_TCL) $(ECO_REPAIR_TCL)))

.PHONY: eco-function
eco-function: $(ECO_BUILD)/snipefly.gds

$(ECO_BUILD)/patch.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/snipefly.gds $(STAMP_DIR)/eco_patch.sum
	mkdir -p $(ECO_BUILD)
	python3 $(FLOW_DIR)/eco_patch.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(FINAL_DIR)/snipefly.v \
	    --tcl $@ --report $(ECO_BUILD)/patch.rpt

$(ECO_BUILD)/snipefly.gds: $(ECO_BUILD)/patch.tcl $(STAMP_DIR)/eco_function.sum
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	ECO_PATCH=$(ECO_BUILD)/patch.tcl SPARES_TCL=$(SPARES_TCL) \
	SCAN_CHAINS=$(ORFS_WORK)/reports/ihp-sg13g2/snipefly/base/scan_chains.rpt \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/eco_function.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_function > $(ECO_BUILD)/eco_run.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco_run.log; exit 1; }
	grep -E '^(start|patch|cells|round)' $(ECO_REPORTS)/eco_function.rpt
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds > $(ECO_BUILD)/final_run.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/final_run.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/snipefly.def
	cp $(ECO_RESULTS)/6_final.v   $(ECO_BUILD)/snipefly.v
	cp $(ECO_RESULTS)/6_final.gds $@

# The sign-off settings that hold the ECO'd layout to release 1.0 name each
# removed gate and each new register. They are committed, and must match
# the patch; a copy with one name left out must fail.
ECO_FROZEN = $(PROJECT_DIR)/signoff/snipefly_eco.toml

.PHONY: eco-frozen-config eco-frozen-check eco-frozen-check-negative
eco-frozen-config: $(ECO_BUILD)/patch.tcl
	python3 $(FLOW_DIR)/eco_frozen.py $(ECO_BUILD)/patch.rpt --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/patch.tcl
	python3 $(FLOW_DIR)/eco_frozen.py $(ECO_BUILD)/patch.rpt --check $(ECO_FROZEN)

eco-frozen-check-negative: $(ECO_BUILD)/patch.tcl
	mkdir -p $(ECO_BUILD)/negative
	sed '0,/^    "_/{/^    "_/d}' $(ECO_FROZEN) > $(ECO_BUILD)/negative/snipefly_eco.toml
	! cmp -s $(ECO_FROZEN) $(ECO_BUILD)/negative/snipefly_eco.toml
	if python3 $(FLOW_DIR)/eco_frozen.py $(ECO_BUILD)/patch.rpt --check $(ECO_BUILD)/negative/snipefly_eco.toml; then \
	    echo "FAIL eco_frozen: a list without one removed gate passed"; exit 1; fi
	echo "PASS eco_frozen: the list without one removed gate was refused"

# --------------------------------------------------------------------------
#  Release 1.2: metal-only ECO on release 1.1's spare cells
# --------------------------------------------------------------------------

# The gate patch in eco_metal_patch.tcl rewires spare cells of release 1.1
# in a flow variant of its own. No cell is added, removed or moved.
METAL_VARIANT = release_1_2
METAL_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/$(METAL_VARIANT)
METAL_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/$(METAL_VARIANT)
METAL_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/snipefly/$(METAL_VARIANT)
METAL_BUILD   = $(FLOW_BUILD)/release_1_2

$(eval $(call content_stamp,eco_metal,$(FLOW_DIR)/eco_metal.tcl $(FLOW_DIR)/eco_metal_patch.tcl \
    $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/fastroute.tcl))

.PHONY: eco-metal
eco-metal: $(METAL_BUILD)/snipefly.gds

$(METAL_BUILD)/snipefly.gds: $(ECO_BUILD)/snipefly.gds $(STAMP_DIR)/eco_metal.sum
	mkdir -p $(METAL_RESULTS) $(METAL_BUILD)
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_start.sdc
	ECO_METAL_PATCH=$(FLOW_DIR)/eco_metal_patch.tcl \
	    $(ORFS) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/eco_metal.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_metal > $(METAL_BUILD)/eco_run.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/eco_run.log; exit 1; }
	grep -E '^(start|patch|nets|tie|upper)' $(METAL_REPORTS)/eco_metal.rpt
	cp $(ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_final.sdc do-6_report do-gds > $(METAL_BUILD)/final_run.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/final_run.log; exit 1; }
	cp $(METAL_RESULTS)/6_final.def $(METAL_BUILD)/snipefly.def
	cp $(METAL_RESULTS)/6_final.v   $(METAL_BUILD)/snipefly.v
	cp $(METAL_RESULTS)/6_final.gds $@

# The nets whose wires differ from release 1.1's and the layers on which
# they differ, with a picture of the wires that the change added
.PHONY: metal-layers metal-picture
metal-layers: $(METAL_BUILD)/layers.txt

$(METAL_BUILD)/layers.txt: $(METAL_BUILD)/snipefly.gds $(PROJECT_DIR)/scripts/layer_changes.py
	python3 $(PROJECT_DIR)/scripts/layer_changes.py $(ECO_BUILD)/snipefly.def $(METAL_BUILD)/snipefly.def \
	    --nets $(METAL_BUILD)/changed_nets.txt --draw $(METAL_BUILD)/wires.mvg --crop $(METAL_BUILD)/crop.txt > $@
	grep -E '^(components|specialnets|pins|nets|layer)' $@

metal-picture: $(METAL_BUILD)/changed_small.png

$(METAL_BUILD)/changed_small.png: $(METAL_BUILD)/layers.txt $(PROJECT_DIR)/scripts/eco_picture.tcl
	DEF_FILE=$(METAL_BUILD)/snipefly.def NETS_FILE=$(METAL_BUILD)/changed_nets.txt \
	IMAGE_FILE=$(METAL_BUILD)/layout.png DRAW_FILE=$(METAL_BUILD)/marks.mvg $(PICTURE) \
	    openroad -exit -no_init $(PROJECT_DIR)/scripts/eco_picture.tcl > $(METAL_BUILD)/picture.log 2>&1
	grep '^Picture:' $(METAL_BUILD)/picture.log
	magick $(METAL_BUILD)/layout.png -draw "$$(cat $(METAL_BUILD)/wires.mvg)" -font DejaVu-Sans \
	    -draw "$$(cat $(METAL_BUILD)/marks.mvg)" -crop $$(cat $(METAL_BUILD)/crop.txt) +repage $(METAL_BUILD)/changed.png
	magick $(METAL_BUILD)/changed.png -resize 600x $@

# --------------------------------------------------------------------------
#  Hand-off views
# --------------------------------------------------------------------------

VIEWS_DIR = $(FLOW_BUILD)/views$(RELEASE_SUFFIX)

# $(1) view, $(2) corners loaded
define write_view
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=7_view_$(1) CORNERS="$(2)" \
	    VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

.PHONY: views
views: $(VIEWS_DIR)/snipefly_fast.lib views-check views-check-negative

$(VIEWS_DIR)/snipefly_fast.lib: $(RELEASE_DIR)/snipefly.gds $(STAMP_DIR)/views.sum
	mkdir -p $(VIEWS_DIR)
	$(call write_view,abstract,slow fast)
	$(call write_view,shift,slow fast)
	$(call write_view,slow,slow)
	$(call write_view,fast,fast)
	cp $(RELEASE_DIR)/snipefly.gds $(VIEWS_DIR)/snipefly.gds
	ls -l $(VIEWS_DIR)

# --------------------------------------------------------------------------
#  Timing by path class
# --------------------------------------------------------------------------

# Each release is timed into a folder of its own. Make judges a report by
# its date alone, so with one folder for both releases it can show one
# release's table under the other's name.
ROUTE_REPORTS = $(FLOW_BUILD)/reports/route_$(RELEASE_VARIANT)

.PHONY: place-timing cts-timing route-timing
place-timing: $(FLOW_BUILD)/reports/place/classes.txt
cts-timing: $(FLOW_BUILD)/reports/cts/classes.txt
route-timing: $(ROUTE_REPORTS)/func/classes.txt $(ROUTE_REPORTS)/shift/classes.txt
	cat $(ROUTE_REPORTS)/func/sram_clocks.txt

TIMING_LIBS = \
    SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib" \
    FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_fast_1p32V_m55C.lib"
TIMING_SCRIPTS = $(addprefix $(FLOW_DIR)/,report_timing.tcl parasitics.tcl sram_clocks.tcl layer_rc.tcl)

# $(1) database, $(2) report folder, $(3) 1 behind the clock tree,
# $(4) SDC, $(5) placement or extracted. A class without a path writes no
# file, so the class files of an earlier run are removed first.
define report_timing
	mkdir -p $(2)
	rm -f $(2)/class_*.txt
	ODB_FILE=$(ORFS_RESULTS)/$(1).odb SDC_FILE=$(4) REPORT_DIR=$(2) CLOCK_TREE_BUILT=$(3) PARASITICS=$(5) \
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) $(TIMING_LIBS) \
	    $(PNR_RUN) $(FLOW_DIR)/report_timing.tcl > $(2)/report.log 2>&1
	@echo "== $(2)"
	cat $(2)/summary.txt $(2)/classes.txt
endef

$(FLOW_BUILD)/reports/place/classes.txt: $(FLOW_BUILD)/placed.def $(TIMING_SCRIPTS)
	$(call report_timing,3_place,$(dir $@),0,$(SYNTH_SDC),placement)

$(FLOW_BUILD)/reports/cts/classes.txt: $(FLOW_BUILD)/cts.def $(TIMING_SCRIPTS)
	$(call report_timing,4_cts,$(dir $@),1,$(SYNTH_SDC),placement)

# Release 1.0's layout, the start of the ECO, by the same classes
.PHONY: route-timing-1.0
route-timing-1.0: $(FLOW_BUILD)/reports/route_1_0/func/classes.txt

$(FLOW_BUILD)/reports/route_1_0/%/classes.txt: $(FINAL_DIR)/snipefly.gds $(TIMING_SCRIPTS) $(PROJECT_DIR)/constraints/%.sdc
	$(call report_timing,6_final,$(dir $@),1,$(PROJECT_DIR)/constraints/$*.sdc,extracted)

# After routing, each mode is timed at both corners on extracted wires.
$(ROUTE_REPORTS)/%/classes.txt: $(RELEASE_DIR)/snipefly.gds $(TIMING_SCRIPTS) $(PROJECT_DIR)/constraints/%.sdc
	$(call report_timing,../$(RELEASE_VARIANT)/6_final,$(dir $@),1,$(PROJECT_DIR)/constraints/$*.sdc,extracted)

# --------------------------------------------------------------------------
#  Pictures
# --------------------------------------------------------------------------

PICTURES = $(FLOW_BUILD)/pictures
PICTURE  = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen

.PHONY: pictures
pictures: $(PICTURES)/placed_small.png $(PICTURES)/routed_small.png $(PICTURES)/congestion.png

# The viewer leaves out cells that come out under a pixel, so the small
# pictures are scaled down from the large ones.
$(PICTURES)/placed.png: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/picture.tcl
	mkdir -p $(PICTURES)
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2000 LAYERS="" $(PICTURE) \
	    openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(PICTURES)/placed.log 2>&1

# The routed picture shows the top signal layer over the cells.
$(PICTURES)/routed.png: $(RELEASE_DIR)/snipefly.gds $(FLOW_DIR)/picture.tcl
	mkdir -p $(PICTURES)
	DEF_FILE=$(RELEASE_DIR)/snipefly.def IMAGE_FILE=$@ IMAGE_WIDTH=2000 LAYERS="Metal5" $(PICTURE) \
	    openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(PICTURES)/routed.log 2>&1

$(PICTURES)/%_small.png: $(PICTURES)/%.png
	magick $< -resize 600x $@

# Usage of each gcell edge from the global route's segments, blended over
# the placement, with the gcells that the router reported over capacity
# drawn white.
GRT_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/base

$(PICTURES)/congestion.png: $(FLOW_BUILD)/grt.def $(FLOW_DIR)/congestion.tcl
	mkdir -p $(PICTURES)
	DEF_FILE=$< SEGMENT_FILE=$(ORFS_RESULTS)/route.segments CONGESTION_FILE=$(GRT_REPORTS)/congestion.rpt \
	STAGE_INPUT=$(FLOW_BUILD)/cts.def \
	IMAGE_FILE=$(PICTURES)/congestion_layout.png HEAT_FILE=$(PICTURES)/congestion_heat.ppm $(PICTURE) \
	    openroad -exit -no_init $(FLOW_DIR)/congestion.tcl > $(PICTURES)/congestion.log 2>&1
	grep '^Congestion:' $(PICTURES)/congestion.log
	magick $(PICTURES)/congestion_heat.ppm -filter point \
	    -resize $$(magick identify -format %wx%h! $(PICTURES)/congestion_layout.png) $(PICTURES)/congestion_heat.png
	magick $(PICTURES)/congestion_layout.png $(PICTURES)/congestion_heat.png \
	    -compose blend -define compose:args=55,45 -composite $@

# --------------------------------------------------------------------------
#  Floorplan and scan targets
# --------------------------------------------------------------------------

CHECK_FLOORPLAN = FLOW_CONFIG=$(FLOW_DIR)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
    openroad -exit -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-routed check-floorplan-negative check-floorplan-routed-negative

check-floorplan: $(FLOW_BUILD)/placed.def
	DEF_FILE=$< $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|MISS) |CHECK' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The routed layout is held to one point of utilization either way.
check-floorplan-routed: $(RELEASE_DIR)/snipefly.gds
	STAGE=routed DEF_FILE=$(RELEASE_DIR)/snipefly.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_routed.log 2>&1; \
	    status=$$?; grep -E '^(pass|MISS) |CHECK' $(FLOW_BUILD)/check_floorplan_routed.log; exit $$status

# The routed check must refuse the same layout with the top 4% of its rows
# taken away, which leaves the cells at about 58% of a smaller core.
check-floorplan-routed-negative: $(RELEASE_DIR)/snipefly.gds
	mkdir -p $(FLOW_BUILD)/negative
	top=$$(awk '$$1 == "ROW" { if ($$5 > top) top = $$5 } END { print top }' $(RELEASE_DIR)/snipefly.def); \
	bottom=$$(awk '$$1 == "ROW" { if (low == "" || $$5 < low) low = $$5 } END { print low }' $(RELEASE_DIR)/snipefly.def); \
	awk -v cut=$$(( top - (top - bottom) * 4 / 100 )) '!($$1 == "ROW" && $$5 > cut)' \
	    $(RELEASE_DIR)/snipefly.def > $(FLOW_BUILD)/negative/small_core.def
	if STAGE=routed DEF_FILE=$(FLOW_BUILD)/negative/small_core.def $(CHECK_FLOORPLAN) \
	    > $(FLOW_BUILD)/negative/small_core.log 2>&1; then \
	    echo "check_floorplan passed a routed layout over its utilization"; exit 1; fi
	grep -E '^MISS +utilization' $(FLOW_BUILD)/negative/small_core.log

# The check must refuse a layout with afe_valid moved to the west edge,
# and one with the 41st link of chain 3 cut.
check-floorplan-negative: $(FLOW_BUILD)/placed.def
	mkdir -p $(FLOW_BUILD)/negative
	sed '/- afe_valid + NET/,/PLACED\|FIXED/ s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 100 1000000 )/' \
	    $< > $(FLOW_BUILD)/negative/pin_on_west.def
	if DEF_FILE=$(FLOW_BUILD)/negative/pin_on_west.def $(CHECK_FLOORPLAN) \
	    > $(FLOW_BUILD)/negative/check.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -E '^MISS +pin sides .*afe_valid on \{west\}' $(FLOW_BUILD)/negative/check.log
	flop=$$(awk '$$1 == 3 && $$2 == 40 { print $$3 }' $(GRT_REPORTS)/scan_chains.rpt); \
	if CUT_SCAN_PIN=$$flop/SCD DEF_FILE=$< $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/negative/chain.log 2>&1; then \
	    echo "check_floorplan passed a cut scan chain"; exit 1; fi
	grep -E '^MISS +scan chains .*chain 3 breaks' $(FLOW_BUILD)/negative/chain.log
