# ==========================================================================
#  release_1_3_1.mk : layout flow of release 1.3.1
# ==========================================================================

# Release 1.3.1 is a new layout of release 1.3's synthesis, in a flow
# variant of its own with stamps of its own, so that release 1.3's layout
# stays as built. Its clock stage pads the taps from a table of extracted
# arrivals, written from a first layout of the same tree that the
# estimates balanced. That first layout is the variant
# release_1_3_1_first, made with R131_VARIANT set to it and an empty
# R131_BALANCE_TABLE.
R131_VARIANT       ?= release_1_3_1
R131_BALANCE_TABLE ?= $(FLOW_DIR)/clock_balance_1_3_1.tsv
R131_FIRST          = release_1_3_1_first

R131_BUILD   = $(FLOW_BUILD)/$(R131_VARIANT)
R131_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/snipefly/$(R131_VARIANT)
R131_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/snipefly/$(R131_VARIANT)
R131_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/snipefly/$(R131_VARIANT)

ORFS_1_3_1 = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/config_1_3_1.mk DESIGN_DIR=$(FLOW_DIR) FLOW_VARIANT=$(R131_VARIANT) \
    WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST_FILES=$(R13_SYNTH_NETLIST) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    CLOCK_BALANCE_TABLE=$(R131_BALANCE_TABLE)

# Stage inputs by content, with stamps of each variant
$(eval $(call content_stamp,$(R131_VARIANT)_floorplan,$(FLOW_SCRIPTS) $(FLOW_DIR)/config_1_3_1.mk \
    $(FLOW_DIR)/floorplan_1_3.tcl))
$(eval $(call content_stamp,$(R131_VARIANT)_place,$(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call content_stamp,$(R131_VARIANT)_cts,$(addprefix $(FLOW_DIR)/,clock_tree_1_3_1.tcl spares.tcl \
    spare_scan.tcl cts.tcl sram_clocks.tcl) $(PROJECT_DIR)/tools/cts.mk $(R131_BALANCE_TABLE)))
$(eval $(call content_stamp,$(R131_VARIANT)_grt,$(addprefix $(FLOW_DIR)/,global_route.tcl fastroute.tcl \
    after_global_route.tcl after_global_route_1_3.tcl)))
$(eval $(call content_stamp,$(R131_VARIANT)_eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/parasitics.tcl))
$(eval $(call content_stamp,$(R131_VARIANT)_power,$(FLOW_DIR)/power_recovery.tcl $(FLOW_DIR)/parasitics.tcl))

# $(1) database, $(2) DEF
define write_def_1_3_1
	ODB_FILE=$(R131_RESULTS)/$(1).odb DEF_FILE=$(R131_BUILD)/$(2).def \
	    $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(R131_BUILD)/$(2).def.log 2>&1
endef

.PHONY: floorplan-1.3.1 place-1.3.1 cts-1.3.1 grt-1.3.1 route-1.3.1 eco-1.3.1 power-1.3.1 final-1.3.1

# --------------------------------------------------------------------------
#  Synthesis and floorplan
# --------------------------------------------------------------------------

$(R131_RESULTS)/1_synth.odb: $(R13_SYNTH_NETLIST)
	mkdir -p $(R131_RESULTS) $(R131_BUILD)
	cp $(R13_SYNTH_NETLIST) $(R131_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(R131_RESULTS)/1_2_yosys.sdc
	$(ORFS_1_3_1) do-1_synth

floorplan-1.3.1: $(R131_BUILD)/floorplan.def

$(R131_BUILD)/floorplan.def: $(R131_RESULTS)/1_synth.odb $(STAMP_DIR)/$(R131_VARIANT)_floorplan.sum
	$(ORFS_1_3_1) do-floorplan
	$(call write_def_1_3_1,2_floorplan,floorplan)

# --------------------------------------------------------------------------
#  Placement, clock tree and global route
# --------------------------------------------------------------------------

place-1.3.1: $(R131_BUILD)/placed.def

$(R131_BUILD)/placed.def: $(R131_BUILD)/floorplan.def $(STAMP_DIR)/$(R131_VARIANT)_place.sum
	$(ORFS_1_3_1) do-place
	$(call write_def_1_3_1,3_place,placed)

cts-1.3.1: $(R131_BUILD)/cts.def

$(R131_BUILD)/cts.def: $(R131_BUILD)/placed.def $(STAMP_DIR)/$(R131_VARIANT)_cts.sum
	$(ORFS_1_3_1) do-cts
	$(call write_def_1_3_1,4_cts,cts)

grt-1.3.1: $(R131_BUILD)/grt.def

$(R131_BUILD)/grt.def: $(R131_BUILD)/cts.def $(STAMP_DIR)/$(R131_VARIANT)_grt.sum
	$(ORFS_1_3_1) do-5_1_grt
	$(call write_def_1_3_1,5_1_grt,grt)

# --------------------------------------------------------------------------
#  Detailed route, timing ECO and power recovery
# --------------------------------------------------------------------------

route-1.3.1: $(R131_BUILD)/routed.def

$(R131_BUILD)/routed.def: $(R131_BUILD)/grt.def
	$(ORFS_1_3_1) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def_1_3_1,5_route,routed)

# The timing ECO is release 1.0's stage. Its result is kept as 6_0_eco, from
# which the power recovery starts.
eco-1.3.1: $(R131_BUILD)/eco.def

$(R131_BUILD)/eco.def: $(R131_BUILD)/routed.def $(STAMP_DIR)/$(R131_VARIANT)_eco.sum
	$(ORFS_1_3_1) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(R131_BUILD)/eco_run.log 2>&1 \
	    || { tail -20 $(R131_BUILD)/eco_run.log; exit 1; }
	cat $(R131_REPORTS)/eco.rpt
	cp $(R131_RESULTS)/6_1_fill.odb $(R131_RESULTS)/6_0_eco.odb
	cp $(R131_RESULTS)/6_1_fill.sdc $(R131_RESULTS)/6_0_eco.sdc
	$(call write_def_1_3_1,6_0_eco,eco)

# Downsizing and buffer removal on paths with slack, within the setup
# margin, written as the database that the final report reads
power-1.3.1: $(R131_BUILD)/power.def

$(R131_BUILD)/power.def: $(R131_BUILD)/eco.def $(STAMP_DIR)/$(R131_VARIANT)_power.sum
	$(ORFS_1_3_1) run RUN_SCRIPT=$(FLOW_DIR)/power_recovery.tcl RUN_LOG_NAME_STEM=6_0_power \
	    > $(R131_BUILD)/power_run.log 2>&1 || { tail -20 $(R131_BUILD)/power_run.log; exit 1; }
	cat $(R131_REPORTS)/power_recovery.rpt
	$(call write_def_1_3_1,6_1_fill,power)

# --------------------------------------------------------------------------
#  Final report, GDS and netlist
# --------------------------------------------------------------------------

final-1.3.1: $(R131_BUILD)/snipefly.gds

$(R131_BUILD)/snipefly.gds: $(R131_BUILD)/power.def
	$(ORFS_1_3_1) do-6_final.sdc do-6_report do-gds > $(R131_BUILD)/final_run.log 2>&1 \
	    || { tail -20 $(R131_BUILD)/final_run.log; exit 1; }
	cat $(addprefix $(R131_LOGS)/,5_1_grt.log 5_2_route.log 6_0_eco.log 6_0_power.log) > $(R131_LOGS)/6_0_layout.log
	cp $(R131_REPORTS)/power_route_drc.rpt $(R131_REPORTS)/layout_drc.rpt
	cp $(R131_RESULTS)/6_final.def $(R131_BUILD)/snipefly.def
	cp $(R131_RESULTS)/6_final.v   $(R131_BUILD)/snipefly.v
	cp $(R131_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
#  Enable paths of the clock gates
# --------------------------------------------------------------------------

# Every gate's enable is timed at both corners, behind the clock tree on
# placement estimates and on the final layout extracted. The negative
# target asks for 10 ns of slack, which no enable has, and must fail.
R131_GATE_ENABLE_DIR     = $(R131_BUILD)/gate_enables
R131_GATE_ENABLE_SCRIPTS = $(addprefix $(FLOW_DIR)/,report_gate_enables.tcl parasitics.tcl sram_clocks.tcl layer_rc.tcl)

# $(1) database, $(2) folder, $(3) placement or extracted, $(4) margin (ns)
define gate_enable_report_1_3_1
	mkdir -p $(2)
	ODB_FILE=$(R131_RESULTS)/$(1).odb SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc REPORT_DIR=$(2) \
	CLOCK_TREE_BUILT=1 PARASITICS=$(3) ENABLE_MARGIN=$(4) PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
	$(TIMING_LIBS) $(PNR_RUN) $(FLOW_DIR)/report_gate_enables.tcl > $(2)/report.log 2>&1; status=$$?; \
	    grep -E '^Gate enables|^GATE ENABLES' $(2)/report.log; test -s $(2)/gate_enables.txt && cat $(2)/gate_enables.txt; \
	    exit $$status
endef

.PHONY: gate-enable-timing-1.3.1 gate-enable-timing-negative-1.3.1
gate-enable-timing-1.3.1: $(R131_BUILD)/snipefly.gds $(R131_GATE_ENABLE_SCRIPTS)
	$(call gate_enable_report_1_3_1,4_cts,$(R131_GATE_ENABLE_DIR)/cts,placement,0)
	$(call gate_enable_report_1_3_1,6_final,$(R131_GATE_ENABLE_DIR)/final,extracted,0)

gate-enable-timing-negative-1.3.1: $(R131_BUILD)/snipefly.gds $(R131_GATE_ENABLE_SCRIPTS)
	if $(MAKE) --no-print-directory gate-enable-report-wide-1.3.1; then \
	    echo "GATE ENABLES NEGATIVE FAIL: a margin of 10 ns passed"; exit 1; fi
	grep '^GATE ENABLES FAIL' $(R131_GATE_ENABLE_DIR)/wide/report.log
	echo "GATE ENABLES NEGATIVE PASS: a margin of 10 ns was refused"

.PHONY: gate-enable-report-wide-1.3.1
gate-enable-report-wide-1.3.1:
	$(call gate_enable_report_1_3_1,4_cts,$(R131_GATE_ENABLE_DIR)/wide,placement,10)

# --------------------------------------------------------------------------
#  Floorplan and scan targets of the placed layout
# --------------------------------------------------------------------------

# As for release 1.3, with release 1.3.1's chains as placed, before the
# clock stage adds the spare flops: the check must refuse afe_valid on the
# west edge and a cut in chain 3.
R131_NEGATIVE = $(R131_BUILD)/negative

.PHONY: check-floorplan-1.3.1 check-floorplan-negative-1.3.1
check-floorplan-1.3.1: $(R131_BUILD)/placed.def
	DEF_FILE=$< $(CHECK_FLOORPLAN) > $(R131_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|MISS) |CHECK' $(R131_BUILD)/check_floorplan.log; exit $$status

check-floorplan-negative-1.3.1: $(R131_BUILD)/placed.def
	mkdir -p $(R131_NEGATIVE)
	sed '/- afe_valid + NET/,/PLACED\|FIXED/ s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 100 1000000 )/' \
	    $< > $(R131_NEGATIVE)/pin_on_west.def
	if DEF_FILE=$(R131_NEGATIVE)/pin_on_west.def $(CHECK_FLOORPLAN) > $(R131_NEGATIVE)/check.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -E '^MISS +pin sides .*afe_valid on \{west\}' $(R131_NEGATIVE)/check.log
	flop=$$(awk '$$1 == 3 && $$2 == 40 { print $$3 }' $(R131_REPORTS)/scan_chains_placed.rpt); \
	if CUT_SCAN_PIN=$$flop/SCD DEF_FILE=$< $(CHECK_FLOORPLAN) > $(R131_NEGATIVE)/chain.log 2>&1; then \
	    echo "check_floorplan passed a cut scan chain"; exit 1; fi
	grep -E '^MISS +scan chains .*chain 3 breaks' $(R131_NEGATIVE)/chain.log

# --------------------------------------------------------------------------
#  Clock balance table
# --------------------------------------------------------------------------

# Lays out the first variant, balanced on estimates, and writes the table
# of its extracted tap arrivals, which the clock stage of release 1.3.1
# reads. The table is committed, so that release 1.3.1's layout is made
# from committed files alone.
.PHONY: clock-balance-table-1.3.1
clock-balance-table-1.3.1:
	$(MAKE) --no-print-directory final-1.3.1 R131_VARIANT=$(R131_FIRST) R131_BALANCE_TABLE=
	$(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/config_1_3_1.mk DESIGN_DIR=$(FLOW_DIR) FLOW_VARIANT=$(R131_FIRST) \
	    WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	    CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/clock_balance_table.tcl RUN_LOG_NAME_STEM=7_balance_table \
	    TABLE_FILE=$(FLOW_DIR)/clock_balance_1_3_1.tsv > $(FLOW_BUILD)/$(R131_FIRST)/balance_table.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(R131_FIRST)/balance_table.log; exit 1; }
	grep '^PASS clock_balance_table' $(FLOW_BUILD)/$(R131_FIRST)/balance_table.log
