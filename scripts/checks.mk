# ==========================================================================
#  checks.mk : scan, clock and layout checks of snipefly
# ==========================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/tools/checks_tools.mk

CHECKS_DIR    = $(PROJECT_DIR)/scripts
DFT_BUILD     = $(PROJECT_DIR)/build/dft
# Releases 1.3, 1.3.1 and 1.4 are laid out in flow variants of their own; the
# earlier releases start from release 1.0's.
CHECK_VARIANT = $(if $(RELEASE_SUFFIX),$(RELEASE_VARIANT),base)
FLOW_RESULTS  = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/snipefly/$(CHECK_VARIANT)
CHECKS_PYTHON ?= python3
LAYOUT_PYTHON ?= $(PYTHON_EXE)

CHECK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CHECK_LEFS     = $(CHECK_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(CHECK_SRAM_DIR)/lef/$(SRAM_VIEW).lef
CHECK_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(CHECK_SRAM_DIR)/lib/$(SRAM_VIEW)_slow_1p08V_125C.lib
CHECK_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(CHECK_SRAM_DIR)/lib/$(SRAM_VIEW)_fast_1p32V_m55C.lib

# Final views, and the layout as placed
FINAL_DEF  ?= $(RELEASE_DIR)/snipefly.def
FINAL_GDS  ?= $(RELEASE_DIR)/snipefly.gds
PLACED_DEF ?= $(if $(RELEASE_SUFFIX),$(RELEASE_DIR)/placed.def,$(FLOW_BUILD)/placed.def)

# Runs a check on a bad input and passes only if the check fails.
# $(1) name, $(2) log, $(3) command
define expect_fail
	@if $(3) > $(2) 2>&1; then cat $(2); echo "FAIL $(1): a bad input passed"; exit 1; fi
	@grep -h '^FAIL\|^Error' $(2) || { tail -5 $(2); echo "FAIL $(1): no failure reported"; exit 1; }
	@echo "PASS $(1): the bad input was refused"
endef

.PHONY: checks checks-placed checks-negative

checks: scan-shift em-check clock-report scan-enable-timing no-topmetal2
checks-placed: clock-report-placed no-topmetal2-placed
checks-negative: scan-stitch-negative scan-shift-negative em-check-negative \
    clock-report-negative no-topmetal2-negative

# --------------------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------------------

# The shift runs on the flow's final netlist with the chains that its
# stitching reported. The stitch's own negative test restitches the first
# global placement.
SCAN_ODB     ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_SDC     ?= $(FLOW_RESULTS)/2_floorplan.sdc
SCAN_NETLIST ?= $(RELEASE_DIR)/snipefly.v
SCAN_CHAINS  ?= $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/snipefly/$(if $(RELEASE_SUFFIX),$(RELEASE_VARIANT),release_1_1)/scan_chains.rpt

SCAN_NETLIST_RUN = PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(CHECK_LIBS_slow)" \
    ODB_FILE=$(SCAN_ODB) SDC_FILE=$(SCAN_SDC) STITCH_TCL=$(PROJECT_DIR)/flow/scan_stitch.tcl \
    $(CHECKS_PNR) $(CHECKS_DIR)/scan_shift_netlist.tcl

SCAN_SHIFT = $(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py \
    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --models $(CHECKS_DIR)/scan_shift_cells.v --simulator "$(CHECKS_SIM)" --threads $(CHECKS_THREADS)

.PHONY: scan-netlist scan-shift scan-shift-negative scan-stitch-negative

scan-netlist: $(DFT_BUILD)/scan/stitched.v

$(DFT_BUILD)/scan/stitched.v $(DFT_BUILD)/scan/scan_chains.rpt &: $(SCAN_ODB) \
        $(PROJECT_DIR)/flow/scan_stitch.tcl $(CHECKS_DIR)/scan_shift_netlist.tcl
	mkdir -p $(DFT_BUILD)/scan
	SCAN_OUT_DIR=$(DFT_BUILD)/scan $(SCAN_NETLIST_RUN) > $(DFT_BUILD)/scan/netlist.log 2>&1 \
	    || { tail -5 $(DFT_BUILD)/scan/netlist.log; exit 1; }
	grep '^Scan:' $(DFT_BUILD)/scan/netlist.log

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(DFT_BUILD)/scan/shift

# One chain link cut, and one chain reported a flop longer than it is.
scan-shift-negative: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(DFT_BUILD)/negative
	sed -e "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(SCAN_NETLIST) > $(DFT_BUILD)/negative/cut.v
	! cmp -s $(SCAN_NETLIST) $(DFT_BUILD)/negative/cut.v
	$(call expect_fail,scan_shift cut link,$(DFT_BUILD)/negative/cut.log,$(SCAN_SHIFT) --netlist $(DFT_BUILD)/negative/cut.v --chains $(SCAN_CHAINS) --work $(DFT_BUILD)/negative/cut)
	awk '$$1 == "3" && !done { $$3 = $$3 + 1; done = 1 } { print }' $(SCAN_CHAINS) > $(DFT_BUILD)/negative/long.rpt
	$(call expect_fail,scan_shift wrong length,$(DFT_BUILD)/negative/long.log,$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(DFT_BUILD)/negative/long.rpt --work $(DFT_BUILD)/negative/long)

# A flop on an undriven clock net has no domain.
scan-stitch-negative: $(SCAN_ODB)
	mkdir -p $(DFT_BUILD)/negative/stitch
	$(call expect_fail,scan_stitch lost domain,$(DFT_BUILD)/negative/stitch.log,SCAN_CUT_CLOCK='u_delta.rmw_wait$$_DFF_PP0_' SCAN_OUT_DIR=$(DFT_BUILD)/negative/stitch $(SCAN_NETLIST_RUN))
	grep -q 'without a clock domain' $(DFT_BUILD)/negative/stitch.log

# --------------------------------------------------------------------------
#  DC electromigration
# --------------------------------------------------------------------------

# The currents are those of the sign-off's static IR analysis, on the DEF
# that it read.
EM_DEF    ?= $(FINAL_DEF)
EM_IR_DIR ?= $(PROJECT_DIR)/build/signoff/full$(RELEASE_SUFFIX)/ir
EM_CASES   = $(DFT_BUILD)/em/cases

EM_CHECK = $(CHECKS_PYTHON) $(CHECKS_DIR)/em_check.py --lef $(CHECK_TECH_LEF)

.PHONY: em-check em-check-negative

em-check:
	mkdir -p $(DFT_BUILD)/em
	@test -f $(EM_DEF) || { echo "FAIL em_check: no layout $(EM_DEF)"; exit 1; }
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(EM_DEF) SHAPES_FILE=$(DFT_BUILD)/em/shapes.tsv \
	    $(CHECKS_PNR) $(CHECKS_DIR)/em_check_shapes.tcl > $(DFT_BUILD)/em/shapes.log 2>&1 \
	    || { tail -5 $(DFT_BUILD)/em/shapes.log; echo "FAIL em_check: the supply shapes were not read"; exit 1; }
	$(EM_CHECK) --shapes $(DFT_BUILD)/em/shapes.tsv --currents $(EM_IR_DIR)

# A rail within its limit passes. A rail at 1 mA on 0.44 um, a garbled
# line and a missing file each fail.
em-check-negative:
	rm -rf $(EM_CASES) && mkdir -p $(EM_CASES)/good $(EM_CASES)/over $(EM_CASES)/garbled $(EM_CASES)/missing
	printf 'wire\tVDD\tMetal1\t0\t0\t100\t0.44\nvia\tVDD\tVia1\t10\t0.125\t10.19\t0.315\t2\n' > $(EM_CASES)/shapes.tsv
	printf '%s\n' 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current' \
	    'Metal1,0.0000,0.2200,Metal1,10.0000,0.2200,3.000e-04' \
	    'Metal1,10.0000,0.2200,Metal2,10.0950,0.2200,6.000e-04' > $(EM_CASES)/good/VDD.current.csv
	sed -e 's/3.000e-04/1.000e-03/' $(EM_CASES)/good/VDD.current.csv > $(EM_CASES)/over/VDD.current.csv
	sed -e '2s/,0.2200,/,0.22O0,/' $(EM_CASES)/good/VDD.current.csv > $(EM_CASES)/garbled/VDD.current.csv
	$(EM_CHECK) --shapes $(EM_CASES)/shapes.tsv --currents $(EM_CASES)/good
	$(call expect_fail,em_check over limit,$(EM_CASES)/over.log,$(EM_CHECK) --shapes $(EM_CASES)/shapes.tsv --currents $(EM_CASES)/over)
	$(call expect_fail,em_check garbled line,$(EM_CASES)/garbled.log,$(EM_CHECK) --shapes $(EM_CASES)/shapes.tsv --currents $(EM_CASES)/garbled)
	$(call expect_fail,em_check missing file,$(EM_CASES)/missing.log,$(EM_CHECK) --shapes $(EM_CASES)/shapes.tsv --currents $(EM_CASES)/missing)

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

CLOCK_DEF       ?= $(FINAL_DEF)
CLOCK_SDC       ?= $(PROJECT_DIR)/constraints/func.sdc
CLOCK_MODE      ?= propagated
CLOCK_SPEF_DIR  ?= $(VIEWS_DIR)
CLOCK_SPEF_slow ?= $(CLOCK_SPEF_DIR)/snipefly_slow.spef
CLOCK_SPEF_fast ?= $(CLOCK_SPEF_DIR)/snipefly_fast.spef

# At the slow corner the clk registers take the clock within 2.0 ns of
# the port and within 0.3 ns of each other, and the SRAM clock pins lead
# their capture flops by 0.3 to 0.6 ns.
INSERTION_LIMIT_slow = 2.0
SKEW_LIMIT_slow      = 0.3
ADVANCE_RANGE_slow   = 0.3 0.6

# $(1) corner, $(2) DEF, $(3) clock mode, $(4) SPEF, $(5) mode's SDC, $(6) report,
# $(7) 1 to judge the corner's limits
clock_report_run = CORNER=$(1) CLOCK_MODE=$(3) LIB_FILES="$(CHECK_LIBS_$(1))" LEF_FILES="$(CHECK_LEFS)" \
    DEF_FILE=$(2) SDC_FILE=$(5) SPEF_FILE="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(6) \
    $(if $(7),INSERTION_LIMIT="$(INSERTION_LIMIT_$(1))" SKEW_LIMIT="$(SKEW_LIMIT_$(1))" ADVANCE_RANGE="$(ADVANCE_RANGE_$(1))") \
    $(CHECKS_PNR) $(CHECKS_DIR)/clock_report.tcl

.PHONY: clock-report clock-report-placed clock-report-negative

# $(1) mode, $(2) corner
clock_report_log = $(DFT_BUILD)/clock/$(1)_$(2)

# Both modes at both corners on the extracted wires of the final layout,
# which the hand-off views write. The limits hold at the slow corner.
clock-report: $(VIEWS_DIR)/snipefly_fast.lib
	mkdir -p $(DFT_BUILD)/clock
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(call clock_report_run,$(corner),$(CLOCK_DEF),$(CLOCK_MODE),$(CLOCK_SPEF_$(corner)),$(PROJECT_DIR)/constraints/$(mode).sdc,$(call clock_report_log,$(mode),$(corner)).rpt,$(filter slow,$(corner))) \
	    > $(call clock_report_log,$(mode),$(corner)).log 2>&1; \
	    cat $(call clock_report_log,$(mode),$(corner)).rpt 2>/dev/null; \
	    grep -h '^PASS\|^FAIL' $(call clock_report_log,$(mode),$(corner)).log || tail -3 $(call clock_report_log,$(mode),$(corner)).log;))
	@for log in $(foreach mode,func shift,$(foreach corner,slow fast,$(call clock_report_log,$(mode),$(corner)).log)); do \
	    grep -q '^PASS' $$log || { echo "FAIL clock-report: see $$log"; exit 1; }; done

# Cell and wire delay of each stage on the paths to the latest clk
# register and to the earliest before its pads, at the slow corner on the
# extracted wires (specification, section 11.4). The negative target must
# fail without the extracted wires.
clock_budget_run = CORNER=slow LIB_FILES="$(CHECK_LIBS_slow)" LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CLOCK_DEF) \
    SDC_FILE=$(CLOCK_SDC) SPEF_FILE="$(1)" REPORT_FILE=$(2) $(CHECKS_PNR) $(CHECKS_DIR)/clock_budget.tcl

.PHONY: clock-budget clock-budget-negative
clock-budget: $(VIEWS_DIR)/snipefly_fast.lib
	mkdir -p $(DFT_BUILD)/clock
	$(call clock_budget_run,$(CLOCK_SPEF_slow),$(DFT_BUILD)/clock/budget_slow.rpt) > $(DFT_BUILD)/clock/budget_slow.log 2>&1 \
	    || { tail -5 $(DFT_BUILD)/clock/budget_slow.log; exit 1; }
	cat $(DFT_BUILD)/clock/budget_slow.rpt

clock-budget-negative: $(CLOCK_DEF)
	mkdir -p $(DFT_BUILD)/negative
	$(call expect_fail,clock_budget no SPEF,$(DFT_BUILD)/negative/budget.log,$(call clock_budget_run,$(DFT_BUILD)/negative/missing.spef,$(DFT_BUILD)/negative/budget.rpt))
	@grep -q 'no SPEF file' $(DFT_BUILD)/negative/budget.log

# The placed layout has ideal clocks, so every figure is zero.
clock-report-placed: $(PLACED_DEF)
	mkdir -p $(DFT_BUILD)/clock
	$(foreach corner,slow fast,$(call clock_report_run,$(corner),$(PLACED_DEF),ideal,,$(CLOCK_SDC),$(DFT_BUILD)/clock/placed_$(corner).rpt,) > $(DFT_BUILD)/clock/placed_$(corner).log 2>&1; tail -1 $(DFT_BUILD)/clock/placed_$(corner).log;)
	grep -q '^PASS' $(DFT_BUILD)/clock/placed_slow.log && grep -q '^PASS' $(DFT_BUILD)/clock/placed_fast.log

# The report must refuse the final layout without its extracted wires, and
# the placed layout, which has no clock tree, so no SRAM leads its flops.
clock-report-negative: $(CLOCK_DEF) $(PLACED_DEF)
	mkdir -p $(DFT_BUILD)/negative
	$(call expect_fail,clock_report no SPEF,$(DFT_BUILD)/negative/clock_spef.log,$(call clock_report_run,slow,$(CLOCK_DEF),propagated,$(DFT_BUILD)/negative/missing.spef,$(CLOCK_SDC),$(DFT_BUILD)/negative/clock_spef.rpt,1))
	@grep -q 'no SPEF file' $(DFT_BUILD)/negative/clock_spef.log
	$(call expect_fail,clock_report no tree,$(DFT_BUILD)/negative/clock.log,$(call clock_report_run,slow,$(PLACED_DEF),ideal,,$(CLOCK_SDC),$(DFT_BUILD)/negative/clock.rpt,1))
	@grep -q 'cannot be judged on ideal clocks' $(DFT_BUILD)/negative/clock.log

# --------------------------------------------------------------------------
#  Scan enable in shift
# --------------------------------------------------------------------------

# scan_en against both shift clocks, each on its own registers, on the
# extracted wires of the final layout at both corners.
scan_enable_run = CORNER=$(1) LIB_FILES="$(CHECK_LIBS_$(1))" LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(FINAL_DEF) \
    SPEF_FILE=$(CLOCK_SPEF_$(1)) SDC_FILE=$(PROJECT_DIR)/constraints/shift.sdc \
    openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_DIR)/scan_enable_timing.tcl

.PHONY: scan-enable-timing scan-enable-timing-negative

scan-enable-timing: $(VIEWS_DIR)/snipefly_fast.lib
	mkdir -p $(DFT_BUILD)/scan_enable
	status=0; for corner in slow fast; do \
	    $(MAKE) --no-print-directory scan-enable-corner CORNER=$$corner > $(DFT_BUILD)/scan_enable/$$corner.log 2>&1 || status=1; \
	    grep -h '^scan_en tree\|^PASS\|^FAIL' $(DFT_BUILD)/scan_enable/$$corner.log || tail -3 $(DFT_BUILD)/scan_enable/$$corner.log; \
	done; exit $$status

.PHONY: scan-enable-corner
scan-enable-corner:
	$(call scan_enable_run,$(CORNER))

# A tester that moves scan_en at 97% of the shift period leaves the tree
# too little time.
scan-enable-timing-negative: $(VIEWS_DIR)/snipefly_fast.lib
	mkdir -p $(DFT_BUILD)/negative
	$(call expect_fail,scan_enable late input,$(DFT_BUILD)/negative/scan_enable.log,SCAN_ENABLE_PCT=97 $(call scan_enable_run,slow))
	@grep -q 'setup slack' $(DFT_BUILD)/negative/scan_enable.log

# --------------------------------------------------------------------------
#  Top metals
# --------------------------------------------------------------------------

NO_TOPMETAL2 = $(LAYOUT_PYTHON) $(CHECKS_DIR)/no_topmetal2.py

.PHONY: no-topmetal2 no-topmetal2-placed no-topmetal2-negative

no-topmetal2:
	mkdir -p $(DFT_BUILD)/topmetal
	$(NO_TOPMETAL2) $(FINAL_GDS) --markers $(DFT_BUILD)/topmetal/markers.gds

no-topmetal2-placed: $(PLACED_DEF)
	mkdir -p $(DFT_BUILD)/topmetal
	$(NO_TOPMETAL2) $(PLACED_DEF) --map $(PLATFORM_DIR)/sg13g2.map --lef $(CHECK_LEFS) 2> $(DFT_BUILD)/topmetal/placed.log

no-topmetal2-negative:
	mkdir -p $(DFT_BUILD)/topmetal
	$(LAYOUT_PYTHON) $(CHECKS_DIR)/no_topmetal2_case.py $(DFT_BUILD)/topmetal/clean.gds
	$(LAYOUT_PYTHON) $(CHECKS_DIR)/no_topmetal2_case.py $(DFT_BUILD)/topmetal/faults.gds --faults
	$(NO_TOPMETAL2) $(DFT_BUILD)/topmetal/clean.gds
	$(call expect_fail,no_topmetal2 faults,$(DFT_BUILD)/topmetal/faults.log,$(NO_TOPMETAL2) $(DFT_BUILD)/topmetal/faults.gds --markers $(DFT_BUILD)/topmetal/faults_markers.gds)

.PHONY: clean-checks
clean-checks:
	rm -rf $(DFT_BUILD)
