# ==========================================================================
#  mutant_equiv.mk : eqcheck of sign-off mutants against the RTL
# ==========================================================================

ifndef MUTANT_EQUIV_MK
MUTANT_EQUIV_MK := 1

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/tools/tools.mk

MUTANT_EQUIV_DIR ?= $(PROJECT_DIR)/build/mutant_equiv
MUTANT_EQUIV_PY  ?= $(PROJECT_DIR)/tools/mutant_equiv.py
MUTANT_RTL       ?= $(PROJECT_DIR)/rtl
MUTANT_GROUPS    ?= 4
MUTANT_THREADS  ?= 2
MUTANT_BUDGET   ?= 900
EQUIV_MUTANTS    = 6 99 102 106
STDCELL_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB         = $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib

.PHONY: mutant-equiv mutant-equiv-%

# Each proof compares the original RTL (golden, the reference of gatesyn)
# with the mutated copy, lowered to Yosys's gate cells, from a reset.
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs in in/.
mutant-equiv: $(addprefix mutant-equiv-,$(EQUIV_MUTANTS))

mutant-equiv-%:
	rm -rf $(MUTANT_EQUIV_DIR)/$* && mkdir -p $(MUTANT_EQUIV_DIR)/$*/in
	python3 $(MUTANT_EQUIV_PY) $* $(MUTANT_EQUIV_DIR)/$* --rtl $(MUTANT_RTL) \
	    --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --threads $(MUTANT_THREADS) --budget $(MUTANT_BUDGET)
	gatesyn ref --top $$(cat $(MUTANT_EQUIV_DIR)/$*/top) -G GROUPS=$(MUTANT_GROUPS) --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	    --findings $(MUTANT_EQUIV_DIR)/$*/in/reference.findings \
	    -o $(MUTANT_EQUIV_DIR)/$*/in/reference.v $(MUTANT_EQUIV_DIR)/$*/golden_rtl/*.v > $(MUTANT_EQUIV_DIR)/$*/reference.log 2>&1
	gatesyn ref --top $$(cat $(MUTANT_EQUIV_DIR)/$*/top) -G GROUPS=$(MUTANT_GROUPS) --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	    --findings $(MUTANT_EQUIV_DIR)/$*/mutant.findings \
	    -o $(MUTANT_EQUIV_DIR)/$*/mutant_ref.v $(MUTANT_EQUIV_DIR)/$*/mutant_rtl/*.v > $(MUTANT_EQUIV_DIR)/$*/mutant_ref.log 2>&1
	yosys -q -l $(MUTANT_EQUIV_DIR)/$*/lower.log -p "read_liberty -lib $(STDCELL_LIB); read_liberty -lib $(SRAM_LIB); \
	    read_verilog -icells $(MUTANT_EQUIV_DIR)/$*/mutant_ref.v; hierarchy -top $$(cat $(MUTANT_EQUIV_DIR)/$*/top); techmap; setundef -zero; \
	    write_verilog -noattr -noexpr $(MUTANT_EQUIV_DIR)/$*/in/mutant.v"
	cd $$(realpath $(MUTANT_EQUIV_DIR)/$*) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict\|Found difference' eqcheck.out; exit $$status

endif
