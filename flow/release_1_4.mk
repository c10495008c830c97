# ==========================================================================
#  release_1_4.mk : layout flow of release 1.4
# ==========================================================================

# Release 1.4 is laid out from its own synthesis by release 1.3.1's flow
# (config_1_4.mk on config_1_3_1.mk), in a flow variant of its own with
# stamps of its own, so that release 1.3.1's layout stays as built. Its
# clock stage pads the
# taps from a table of extracted arrivals, written from a first layout of
# the same tree that the estimates balanced. That first layout is the
# variant release_1_4_first, made with R14_VARIANT set to it and an empty
# R14_BALANCE_TABLE.
include $(PROJECT_DIR)/tools/release_1_4.mk

R14_VARIANT       ?= release_1_4
R14_BALANCE_TABLE ?= $(FLOW_DIR)/clock_balance_1_4.tsv
R14_FIRST          = release_1_4_first

R14_BUILD   = $(FLOW_BUILD)/$(R14_VARIANT)
R14_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/$(R14_VARIANT)
R14_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/$(R14_VARIANT)
R14_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/snipefly/$(R14_VARIANT)

ORFS_1_4 = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/config_1_4.mk DESIGN_DIR=$(FLOW_DIR) FLOW_VARIANT=$(R14_VARIANT) \
    WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST_FILES=$(R14_SYNTH_NETLIST) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    CLOCK_BALANCE_TABLE=$(R14_BALANCE_TABLE)

# Stage inputs by content, with stamps of each variant
$(eval $(call content_stamp,$(R14_VARIANT)_floorplan,$(FLOW_SCRIPTS) $(FLOW_DIR)/config_1_4.mk \
    $(FLOW_DIR)/config_1_3_1.mk $(FLOW_DIR)/floorplan_1_3.tcl))
$(eval $(call content_stamp,$(R14_VARIANT)_place,$(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call content_stamp,$(R14_VARIANT)_cts,$(addprefix $(FLOW_DIR)/,clock_tree_1_3_1.tcl spares.tcl \
    spare_scan.tcl cts.tcl sram_clocks.tcl) $(PROJECT_DIR)/tools/cts.mk $(R14_BALANCE_TABLE)))
$(eval $(call content_stamp,$(R14_VARIANT)_grt,$(addprefix $(FLOW_DIR)/,global_route.tcl fastroute.tcl \
    after_global_route.tcl after_global_route_1_3.tcl)))
$(eval $(call content_stamp,$(R14_VARIANT)_eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/parasitics.tcl))
$(eval $(call content_stamp,$(R14_VARIANT)_power,$(FLOW_DIR)/power_recovery.tcl $(FLOW_DIR)/parasitics.tcl))

# $(1) database, $(2) DEF
define write_def_1_4
	ODB_FILE=$(R14_RESULTS)/$(1).odb DEF_FILE=$(R14_BUILD)/$(2).def \
	    $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(R14_BUILD)/$(2).def.log 2>&1
endef

.PHONY: floorplan-1.4 place-1.4 cts-1.4 grt-1.4 route-1.4 eco-1.4 power-1.4 final-1.4

# --------------------------------------------------------------------------
#  Synthesis and floorplan
# --------------------------------------------------------------------------

$(R14_RESULTS)/1_synth.odb: $(R14_SYNTH_NETLIST)
	mkdir -p $(R14_RESULTS) $(R14_BUILD)
	cp $(R14_SYNTH_NETLIST) $(R14_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(R14_RESULTS)/1_2_yosys.sdc
	$(ORFS_1_4) do-1_synth

floorplan-1.4: $(R14_BUILD)/floorplan.def

$(R14_BUILD)/floorplan.def: $(R14_RESULTS)/1_synth.odb $(STAMP_DIR)/$(R14_VARIANT)_floorplan.sum
	$(ORFS_1_4) do-floorplan
	$(call write_def_1_4,2_floorplan,floorplan)

# --------------------------------------------------------------------------
#  Placement, clock tree and global route
# --------------------------------------------------------------------------

place-1.4: $(R14_BUILD)/placed.def

$(R14_BUILD)/placed.def: $(R14_BUILD)/floorplan.def $(STAMP_DIR)/$(R14_VARIANT)_place.sum
	$(ORFS_1_4) do-place
	$(call write_def_1_4,3_place,placed)

cts-1.4: $(R14_BUILD)/cts.def

$(R14_BUILD)/cts.def: $(R14_BUILD)/placed.def $(STAMP_DIR)/$(R14_VARIANT)_cts.sum
	$(ORFS_1_4) do-cts
	$(call write_def_1_4,4_cts,cts)

grt-1.4: $(R14_BUILD)/grt.def

$(R14_BUILD)/grt.def: $(R14_BUILD)/cts.def $(STAMP_DIR)/$(R14_VARIANT)_grt.sum
	$(ORFS_1_4) do-5_1_grt
	$(call write_def_1_4,5_1_grt,grt)

# --------------------------------------------------------------------------
#  Detailed route, timing ECO and power recovery
# --------------------------------------------------------------------------

route-1.4: $(R14_BUILD)/routed.def

$(R14_BUILD)/routed.def: $(R14_BUILD)/grt.def
	$(ORFS_1_4) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def_1_4,5_route,routed)

# The timing ECO is release 1.0's stage. Its result is kept as 6_0_eco, from
# which the power recovery starts.
eco-1.4: $(R14_BUILD)/eco.def

$(R14_BUILD)/eco.def: $(R14_BUILD)/routed.def $(STAMP_DIR)/$(R14_VARIANT)_eco.sum
	$(ORFS_1_4) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(R14_BUILD)/eco_run.log 2>&1 \
	    || { tail -20 $(R14_BUILD)/eco_run.log; exit 1; }
	cat $(R14_REPORTS)/eco.rpt
	cp $(R14_RESULTS)/6_1_fill.odb $(R14_RESULTS)/6_0_eco.odb
	cp $(R14_RESULTS)/6_1_fill.sdc $(R14_RESULTS)/6_0_eco.sdc
	$(call write_def_1_4,6_0_eco,eco)

# Downsizing and buffer removal on paths with slack, within the setup
# margin, written as the database that the final report reads
power-1.4: $(R14_BUILD)/power.def

$(R14_BUILD)/power.def: $(R14_BUILD)/eco.def $(STAMP_DIR)/$(R14_VARIANT)_power.sum
	$(ORFS_1_4) run RUN_SCRIPT=$(FLOW_DIR)/power_recovery.tcl RUN_LOG_NAME_STEM=6_0_power \
	    > $(R14_BUILD)/power_run.log 2>&1 || { tail -20 $(R14_BUILD)/power_run.log; exit 1; }
	cat $(R14_REPORTS)/power_recovery.rpt
	$(call write_def_1_4,6_1_fill,power)

# --------------------------------------------------------------------------
#  Final report, GDS and netlist
# --------------------------------------------------------------------------

final-1.4: $(R14_BUILD)/snipefly.gds

$(R14_BUILD)/snipefly.gds: $(R14_BUILD)/power.def
	$(ORFS_1_4) do-6_final.sdc do-6_report do-gds > $(R14_BUILD)/final_run.log 2>&1 \
	    || { tail -20 $(R14_BUILD)/final_run.log; exit 1; }
	cat $(addprefix $(R14_LOGS)/,5_1_grt.log 5_2_route.log 6_0_eco.log 6_0_power.log) > $(R14_LOGS)/6_0_layout.log
	cp $(R14_REPORTS)/power_route_drc.rpt $(R14_REPORTS)/layout_drc.rpt
	cp $(R14_RESULTS)/6_final.def $(R14_BUILD)/snipefly.def
	cp $(R14_RESULTS)/6_final.v   $(R14_BUILD)/snipefly.v
	cp $(R14_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
#  Enable paths of the clock gates
# --------------------------------------------------------------------------

# Every gate's enable is timed at both corners, behind the clock tree on
# placement estimates and on the final layout extracted. The negative
# target asks for 10 ns of slack, which no enable has, and must fail.
R14_GATE_ENABLE_DIR     = $(R14_BUILD)/gate_enables
R14_GATE_ENABLE_SCRIPTS = $(addprefix $(FLOW_DIR)/,report_gate_enables.tcl parasitics.tcl sram_clocks.tcl layer_rc.tcl)

# $(1) database, $(2) folder, $(3) placement or extracted, $(4) margin (ns)
define gate_enable_report_1_4
	mkdir -p $(2)
	ODB_FILE=$(R14_RESULTS)/$(1).odb SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc REPORT_DIR=$(2) \
	CLOCK_TREE_BUILT=1 PARASITICS=$(3) ENABLE_MARGIN=$(4) PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
	$(TIMING_LIBS) $(PNR_RUN) $(FLOW_DIR)/report_gate_enables.tcl > $(2)/report.log 2>&1; status=$$?; \
	    grep -E '^Gate enables|^GATE ENABLES' $(2)/report.log; test -s $(2)/gate_enables.txt && cat $(2)/gate_enables.txt; \
	    exit $$status
endef

.PHONY: gate-enable-timing-1.4 gate-enable-timing-negative-1.4
gate-enable-timing-1.4: $(R14_BUILD)/snipefly.gds $(R14_GATE_ENABLE_SCRIPTS)
	$(call gate_enable_report_1_4,4_cts,$(R14_GATE_ENABLE_DIR)/cts,placement,0)
	$(call gate_enable_report_1_4,6_final,$(R14_GATE_ENABLE_DIR)/final,extracted,0)

gate-enable-timing-negative-1.4: $(R14_BUILD)/snipefly.gds $(R14_GATE_ENABLE_SCRIPTS)
	if $(MAKE) --no-print-directory gate-enable-report-wide-1.4; then \
	    echo "GATE ENABLES NEGATIVE FAIL: a margin of 10 ns passed"; exit 1; fi
	grep '^GATE ENABLES FAIL' $(R14_GATE_ENABLE_DIR)/wide/report.log
	echo "GATE ENABLES NEGATIVE PASS: a margin of 10 ns was refused"

.PHONY: gate-enable-report-wide-1.4
gate-enable-report-wide-1.4:
	$(call gate_enable_report_1_4,4_cts,$(R14_GATE_ENABLE_DIR)/wide,placement,10)

# --------------------------------------------------------------------------
#  Floorplan and scan targets of the placed layout
# --------------------------------------------------------------------------

# As for release 1.3, with release 1.4's chains as placed, before the
# clock stage adds the spare flops: the check must refuse afe_valid on the
# west edge and a cut in chain 3.
R14_NEGATIVE = $(R14_BUILD)/negative

.PHONY: check-floorplan-1.4 check-floorplan-negative-1.4
check-floorplan-1.4: $(R14_BUILD)/placed.def
	DEF_FILE=$< $(CHECK_FLOORPLAN) > $(R14_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|MISS) |CHECK' $(R14_BUILD)/check_floorplan.log; exit $$status

check-floorplan-negative-1.4: $(R14_BUILD)/placed.def
	mkdir -p $(R14_NEGATIVE)
	sed '/- afe_valid + NET/,/PLACED\|FIXED/ s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 100 1000000 )/' \
	    $< > $(R14_NEGATIVE)/pin_on_west.def
	if DEF_FILE=$(R14_NEGATIVE)/pin_on_west.def $(CHECK_FLOORPLAN) > $(R14_NEGATIVE)/check.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -E '^MISS +pin sides .*afe_valid on \{west\}' $(R14_NEGATIVE)/check.log
	flop=$$(awk '$$1 == 3 && $$2 == 40 { print $$3 }' $(R14_REPORTS)/scan_chains_placed.rpt); \
	if CUT_SCAN_PIN=$$flop/SCD DEF_FILE=$< $(CHECK_FLOORPLAN) > $(R14_NEGATIVE)/chain.log 2>&1; then \
	    echo "check_floorplan passed a cut scan chain"; exit 1; fi
	grep -E '^MISS +scan chains .*chain 3 breaks' $(R14_NEGATIVE)/chain.log

# --------------------------------------------------------------------------
#  Clock balance table
# --------------------------------------------------------------------------

# Lays out the first variant, balanced on estimates, and writes the table
# of its extracted tap arrivals, which the clock stage of release 1.4
# reads. The table is committed, so that release 1.4's layout is made
# from committed files alone.
.PHONY: clock-balance-table-1.4
clock-balance-table-1.4:
	$(MAKE) --no-print-directory final-1.4 R14_VARIANT=$(R14_FIRST) R14_BALANCE_TABLE=
	$(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/config_1_4.mk DESIGN_DIR=$(FLOW_DIR) FLOW_VARIANT=$(R14_FIRST) \
	    WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	    CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/clock_balance_table.tcl RUN_LOG_NAME_STEM=7_balance_table \
	    TABLE_FILE=$(FLOW_DIR)/clock_balance_1_4.tsv > $(FLOW_BUILD)/$(R14_FIRST)/balance_table.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(R14_FIRST)/balance_table.log; exit 1; }
	grep '^PASS clock_balance_table' $(FLOW_BUILD)/$(R14_FIRST)/balance_table.log
