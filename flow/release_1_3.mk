# ==========================================================================
#  release_1_3.mk : layout flow of release 1.3
# ==========================================================================

# Release 1.3 is laid out anew from its own synthesis, through every stage,
# in a flow variant of its own beside the earlier releases. Its stages have
# stamps of their own, so that a change to its scripts redoes only its
# stages.
include $(PROJECT_DIR)/tools/release_1_3.mk

R13_VARIANT = release_1_3
R13_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/$(R13_VARIANT)
R13_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/$(R13_VARIANT)
R13_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/snipefly/$(R13_VARIANT)

ORFS_1_3 = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/config_1_3.mk DESIGN_DIR=$(FLOW_DIR) FLOW_VARIANT=$(R13_VARIANT) \
    WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST_FILES=$(R13_SYNTH_NETLIST) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stage inputs by content
$(eval $(call content_stamp,r13_floorplan,$(FLOW_SCRIPTS) $(FLOW_DIR)/config_1_3.mk $(FLOW_DIR)/floorplan_1_3.tcl))
$(eval $(call content_stamp,r13_place,$(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call content_stamp,r13_cts,$(addprefix $(FLOW_DIR)/,clock_tree_1_3.tcl cts.tcl sram_clocks.tcl) \
    $(PROJECT_DIR)/tools/cts.mk))
$(eval $(call content_stamp,r13_grt,$(addprefix $(FLOW_DIR)/,global_route.tcl fastroute.tcl after_global_route.tcl \
    after_global_route_1_3.tcl)))
$(eval $(call content_stamp,r13_eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/parasitics.tcl))
$(eval $(call content_stamp,r13_power,$(FLOW_DIR)/power_recovery.tcl $(FLOW_DIR)/parasitics.tcl))

# $(1) database, $(2) DEF
define write_def_1_3
	ODB_FILE=$(R13_RESULTS)/$(1).odb DEF_FILE=$(R13_BUILD)/$(2).def \
	    $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(R13_BUILD)/$(2).def.log 2>&1
endef

.PHONY: floorplan-1.3 place-1.3 cts-1.3 grt-1.3 route-1.3 eco-1.3 power-1.3 final-1.3

# --------------------------------------------------------------------------
#  Synthesis and floorplan
# --------------------------------------------------------------------------

$(R13_RESULTS)/1_synth.odb: $(R13_SYNTH_NETLIST)
	mkdir -p $(R13_RESULTS) $(R13_BUILD)
	cp $(R13_SYNTH_NETLIST) $(R13_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(R13_RESULTS)/1_2_yosys.sdc
	$(ORFS_1_3) do-1_synth

floorplan-1.3: $(R13_BUILD)/floorplan.def

$(R13_BUILD)/floorplan.def: $(R13_RESULTS)/1_synth.odb $(STAMP_DIR)/r13_floorplan.sum
	$(ORFS_1_3) do-floorplan
	$(call write_def_1_3,2_floorplan,floorplan)

# --------------------------------------------------------------------------
#  Placement, clock tree and global route
# --------------------------------------------------------------------------

place-1.3: $(R13_BUILD)/placed.def

$(R13_BUILD)/placed.def: $(R13_BUILD)/floorplan.def $(STAMP_DIR)/r13_place.sum
	$(ORFS_1_3) do-place
	$(call write_def_1_3,3_place,placed)

cts-1.3: $(R13_BUILD)/cts.def

$(R13_BUILD)/cts.def: $(R13_BUILD)/placed.def $(STAMP_DIR)/r13_cts.sum
	$(ORFS_1_3) do-cts
	$(call write_def_1_3,4_cts,cts)

grt-1.3: $(R13_BUILD)/grt.def

$(R13_BUILD)/grt.def: $(R13_BUILD)/cts.def $(STAMP_DIR)/r13_grt.sum
	$(ORFS_1_3) do-5_1_grt
	$(call write_def_1_3,5_1_grt,grt)

# --------------------------------------------------------------------------
#  Detailed route, timing ECO and power recovery
# --------------------------------------------------------------------------

route-1.3: $(R13_BUILD)/routed.def

$(R13_BUILD)/routed.def: $(R13_BUILD)/grt.def
	$(ORFS_1_3) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def_1_3,5_route,routed)

# The timing ECO is release 1.0's stage. Its result is kept as 6_0_eco, from
# which the power recovery starts.
eco-1.3: $(R13_BUILD)/eco.def

$(R13_BUILD)/eco.def: $(R13_BUILD)/routed.def $(STAMP_DIR)/r13_eco.sum
	$(ORFS_1_3) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(R13_BUILD)/eco_run.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/eco_run.log; exit 1; }
	cat $(R13_REPORTS)/eco.rpt
	cp $(R13_RESULTS)/6_1_fill.odb $(R13_RESULTS)/6_0_eco.odb
	cp $(R13_RESULTS)/6_1_fill.sdc $(R13_RESULTS)/6_0_eco.sdc
	$(call write_def_1_3,6_0_eco,eco)

# Downsizing and buffer removal on paths with slack, within the setup
# margin, written as the database that the final report reads
power-1.3: $(R13_BUILD)/power.def

$(R13_BUILD)/power.def: $(R13_BUILD)/eco.def $(STAMP_DIR)/r13_power.sum
	$(ORFS_1_3) run RUN_SCRIPT=$(FLOW_DIR)/power_recovery.tcl RUN_LOG_NAME_STEM=6_0_power \
	    > $(R13_BUILD)/power_run.log 2>&1 || { tail -20 $(R13_BUILD)/power_run.log; exit 1; }
	cat $(R13_REPORTS)/power_recovery.rpt
	$(call write_def_1_3,6_1_fill,power)

# --------------------------------------------------------------------------
#  Final report, GDS and netlist
# --------------------------------------------------------------------------

final-1.3: $(R13_BUILD)/snipefly.gds

$(R13_BUILD)/snipefly.gds: $(R13_BUILD)/power.def
	$(ORFS_1_3) do-6_final.sdc do-6_report do-gds > $(R13_BUILD)/final_run.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/final_run.log; exit 1; }
	cat $(addprefix $(R13_LOGS)/,5_1_grt.log 5_2_route.log 6_0_eco.log 6_0_power.log) > $(R13_LOGS)/6_0_layout.log
	cp $(R13_REPORTS)/power_route_drc.rpt $(R13_REPORTS)/layout_drc.rpt
	cp $(R13_RESULTS)/6_final.def $(R13_BUILD)/snipefly.def
	cp $(R13_RESULTS)/6_final.v   $(R13_BUILD)/snipefly.v
	cp $(R13_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
#  Enable paths of the clock gates
# --------------------------------------------------------------------------

# Every gate's enable is timed at both corners, behind the clock tree on
# placement estimates and on the final layout extracted. The negative
# target asks for 10 ns of slack, which no enable has, and must fail.
GATE_ENABLE_DIR     = $(R13_BUILD)/gate_enables
GATE_ENABLE_SCRIPTS = $(addprefix $(FLOW_DIR)/,report_gate_enables.tcl parasitics.tcl sram_clocks.tcl layer_rc.tcl)

# $(1) database, $(2) folder, $(3) placement or extracted, $(4) margin (ns)
define gate_enable_report
	mkdir -p $(2)
	ODB_FILE=$(R13_RESULTS)/$(1).odb SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc REPORT_DIR=$(2) \
	CLOCK_TREE_BUILT=1 PARASITICS=$(3) ENABLE_MARGIN=$(4) PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
	$(TIMING_LIBS) $(PNR_RUN) $(FLOW_DIR)/report_gate_enables.tcl > $(2)/report.log 2>&1; status=$$?; \
	    grep -E '^Gate enables|^GATE ENABLES' $(2)/report.log; test -s $(2)/gate_enables.txt && cat $(2)/gate_enables.txt; \
	    exit $$status
endef

.PHONY: gate-enable-timing gate-enable-timing-negative
gate-enable-timing: $(R13_BUILD)/snipefly.gds $(GATE_ENABLE_SCRIPTS)
	$(call gate_enable_report,4_cts,$(GATE_ENABLE_DIR)/cts,placement,0)
	$(call gate_enable_report,6_final,$(GATE_ENABLE_DIR)/final,extracted,0)

gate-enable-timing-negative: $(R13_BUILD)/snipefly.gds $(GATE_ENABLE_SCRIPTS)
	if $(MAKE) --no-print-directory gate-enable-report-wide; then \
	    echo "GATE ENABLES NEGATIVE FAIL: a margin of 10 ns passed"; exit 1; fi
	grep '^GATE ENABLES FAIL' $(GATE_ENABLE_DIR)/wide/report.log
	echo "GATE ENABLES NEGATIVE PASS: a margin of 10 ns was refused"

.PHONY: gate-enable-report-wide
gate-enable-report-wide:
	$(call gate_enable_report,4_cts,$(GATE_ENABLE_DIR)/wide,placement,10)

# --------------------------------------------------------------------------
#  Floorplan and scan targets of the placed layout
# --------------------------------------------------------------------------

# As for release 1.0's placement, with release 1.3's chains: the check
# must refuse afe_valid on the west edge and a cut in chain 3.
R13_NEGATIVE = $(R13_BUILD)/negative

.PHONY: check-floorplan-1.3 check-floorplan-negative-1.3
check-floorplan-1.3: $(R13_BUILD)/placed.def
	DEF_FILE=$< $(CHECK_FLOORPLAN) > $(R13_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|MISS) |CHECK' $(R13_BUILD)/check_floorplan.log; exit $$status

check-floorplan-negative-1.3: $(R13_BUILD)/placed.def
	mkdir -p $(R13_NEGATIVE)
	sed '/- afe_valid + NET/,/PLACED\|FIXED/ s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 100 1000000 )/' \
	    $< > $(R13_NEGATIVE)/pin_on_west.def
	if DEF_FILE=$(R13_NEGATIVE)/pin_on_west.def $(CHECK_FLOORPLAN) > $(R13_NEGATIVE)/check.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -E '^MISS +pin sides .*afe_valid on \{west\}' $(R13_NEGATIVE)/check.log
	flop=$$(awk '$$1 == 3 && $$2 == 40 { print $$3 }' $(R13_REPORTS)/scan_chains.rpt); \
	if CUT_SCAN_PIN=$$flop/SCD DEF_FILE=$< $(CHECK_FLOORPLAN) > $(R13_NEGATIVE)/chain.log 2>&1; then \
	    echo "check_floorplan passed a cut scan chain"; exit 1; fi
	grep -E '^MISS +scan chains .*chain 3 breaks' $(R13_NEGATIVE)/chain.log
