# ==========================================================================
#  power.mk : power breakdown of the signed-off layout
# ==========================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/tools/tools.mk

POWER_SIGNOFF ?= build/signoff/full
POWER_OUT     ?= build/power
POWER_DIR      = $(PROJECT_DIR)/scripts/power
POWER_PYTHON  ?= python3

# The what-if sessions resize release 1.2's pads, hubs and leaf inverters
# to the cells that release 1.3 has, so they run on release 1.2 alone.
POWER_WHATIF  ?= 1
POWER_STA      = openroad -exit -no_init -threads 2

POWER_LIB_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
POWER_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
POWER_MACRO    = $(POWER_SIGNOFF)/power/macro0.lib

# The timing what-ifs read the SRAM's own Liberty. Its fast corner is
# characterized at -55 C.
POWER_SRAM_slow = $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib
POWER_SRAM_fast = $(SRAM_LIB_DIR)/$(SRAM_VIEW)_fast_1p32V_m55C.lib

POWER_INPUTS = $(addprefix $(POWER_SIGNOFF)/,report.json layout/final.odb layout/final.v \
    power/instances.tsv power/clocks.log power/macro0.lib power/ports.sdc activity/activity.tcl \
    parasitics/typ_1p20V_25C.spef parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef \
    timing/func/slow_1p08V_125C/effective.sdc timing/func/fast_1p32V_m40C/effective.sdc)
POWER_LIBS = $(POWER_LIB_typ) $(POWER_LIB_slow) $(POWER_LIB_fast) $(POWER_SRAM_slow) $(POWER_SRAM_fast)

# $(1) script, $(2) log, $(3) libraries, $(4) further settings
power_session = SIGNOFF_DIR=$(POWER_SIGNOFF) OUT_DIR=$(POWER_OUT) LIB_FILES="$(3)" $(4) \
    $(POWER_STA) $(POWER_DIR)/$(1) > $(POWER_OUT)/$(2).log 2>&1 \
    || { tail -5 $(POWER_OUT)/$(2).log; echo "FAIL power-breakdown: $(1), see $(POWER_OUT)/$(2).log"; exit 1; }

# $(1) script and its options, $(2) log
power_script = $(POWER_PYTHON) $(POWER_DIR)/$(1) > $(POWER_OUT)/$(2).log 2>&1 \
    || { tail -5 $(POWER_OUT)/$(2).log; echo "FAIL power-breakdown: $(2), see $(POWER_OUT)/$(2).log"; exit 1; }

# $(1) pattern, $(2) log, $(3) number of lines expected
power_quote = count=$$(grep -c -- '$(1)' $(POWER_OUT)/$(2).log); grep -- '$(1)' $(POWER_OUT)/$(2).log; \
    test "$$count" -eq $(3) || { echo "FAIL power-breakdown: $(3) lines '$(1)' expected in $(2).log, $$count found"; exit 1; }

POWER_SIGNOFF_OPTIONS = --signoff $(POWER_SIGNOFF) --liberty $(POWER_LIB_typ) --out $(POWER_OUT)

.PHONY: power-breakdown

# The breakdown session and the netlist split, the flop clock pins without
# their default table, the what-ifs at the typical, slow and fast corners,
# then the clock loads, the gating share and the cell delays. Each step
# reads the tables of the steps before it.
power-breakdown: $(POWER_INPUTS) $(POWER_LIBS)
	mkdir -p $(POWER_OUT)

	$(call power_session,r26_power.tcl,r26_power,$(POWER_LIB_typ) $(POWER_MACRO))
	$(call power_script,breakdown.py $(POWER_SIGNOFF_OPTIONS),breakdown)
	$(call power_script,clock_levels.py --out $(POWER_OUT),clock_levels)

	$(call power_script,strip_default.py $(POWER_LIB_typ) $(POWER_OUT)/typ_no_default_clk.lib,strip_default)
	$(call power_session,clock_pin_check.tcl,clock_pin_check,$(POWER_OUT)/typ_no_default_clk.lib $(POWER_MACRO))

	$(call power_script,enables.py $(POWER_SIGNOFF_OPTIONS),enables)
ifeq ($(POWER_WHATIF),1)
	$(call power_script,resize_lists.py --out $(POWER_OUT),resize_lists)
	$(call power_session,whatif.tcl,whatif_power,$(POWER_LIB_typ) $(POWER_MACRO),CORNER=typ_1p20V_25C MEASURE=power)
	$(call power_session,whatif.tcl,whatif_slow,$(POWER_LIB_slow) $(POWER_SRAM_slow),CORNER=slow_1p08V_125C MEASURE=timing)
	$(call power_session,whatif.tcl,whatif_fast,$(POWER_LIB_fast) $(POWER_SRAM_fast),CORNER=fast_1p32V_m40C MEASURE=timing)
endif

	$(call power_script,clock_loads.py --signoff $(POWER_SIGNOFF) --out $(POWER_OUT),clock_loads)
	$(call power_script,tree_share.py $(POWER_SIGNOFF_OPTIONS),tree_share)
	$(call power_script,leaf_delay.py --typ $(POWER_LIB_typ) --slow $(POWER_LIB_slow),leaf_delay)

	@line=$$(sed -n 's/.*"text": "\([0-9.]* mW on the run [^"]*\)".*/total  \1/p' $(POWER_SIGNOFF)/report.json); \
	    test -n "$$line" || { echo "FAIL power-breakdown: no power total in $(POWER_SIGNOFF)/report.json"; exit 1; }; \
	    echo "$$line"
	@$(call power_quote,^STEP,r26_power,4)
	@$(call power_quote,^CHECK clock cells,breakdown,1)
	@$(call power_quote,^CHECK sign-off clock group,breakdown,1)
	@$(call power_quote,^CHECK session against sign-off,breakdown,1)
	@$(call power_quote,^TOTAL sign-off table,breakdown,1)
	@$(call power_quote,^PART,breakdown,9)
	@$(call power_quote,^FLOPS,clock_pin_check,1)
ifeq ($(POWER_WHATIF),1)
	@$(call power_quote,^Total,whatif_power,4)
	@$(call power_quote,^MEASURE\|^FLOPS,whatif_slow,8)
	@$(call power_quote,^MEASURE,whatif_fast,4)
else
	@echo "not run: the what-if sessions, which resize release 1.2's pads, hubs and leaf inverters (POWER_WHATIF=0)"
endif
