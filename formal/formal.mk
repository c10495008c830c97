# ==========================================================================
#  formal.mk : formal proofs of the sequencer
# ==========================================================================

ifndef FORMAL_MK
FORMAL_MK := 1

PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_BUILD  = $(PROJECT_DIR)/build/formal
MUTANT99_SBY  = formal/mutant99/mutant99.sby
MUTANT99_BAD  = $(FORMAL_BUILD)/mutant99_bad

.PHONY: formal-mutant99 formal-mutant99-negative

# --------------------------------------------------------------------------
#  Mutant 99
# --------------------------------------------------------------------------

# The invariants are proved first, then the loader term under them.
formal-mutant99:
	mkdir -p $(FORMAL_BUILD)
	cd $(PROJECT_DIR) && sby -f -d build/formal/mutant99_invariants $(MUTANT99_SBY) invariants \
	    > $(FORMAL_BUILD)/mutant99_invariants.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/mutant99_invariants.log; echo "FAIL formal-mutant99: invariants not proved"; exit 1; }
	cd $(PROJECT_DIR) && sby -f -d build/formal/mutant99_prove $(MUTANT99_SBY) prove \
	    > $(FORMAL_BUILD)/mutant99_prove.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/mutant99_prove.log; echo "FAIL formal-mutant99: loader term not proved"; exit 1; }
	@grep -h 'summary: successful proof\|DONE' $(FORMAL_BUILD)/mutant99_invariants.log $(FORMAL_BUILD)/mutant99_prove.log
	@echo "PASS formal-mutant99"

# Passes only when both bad inputs fail with a counterexample: the cover
# without the bank terms on the design, and the loader term on a sequencer
# copy that frees a bank when the loader takes it.
formal-mutant99-negative:
	mkdir -p $(FORMAL_BUILD)
	cd $(PROJECT_DIR) && sby -f -d build/formal/mutant99_negative $(MUTANT99_SBY) negative \
	    > $(FORMAL_BUILD)/mutant99_negative.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/mutant99_negative.log; echo "FAIL formal-mutant99-negative: no counterexample without the bank terms"; exit 1; }
	@grep -q 'failed assertion .*loader_covered' $(FORMAL_BUILD)/mutant99_negative.log \
	    || { echo "FAIL formal-mutant99-negative: no failed loader assertion"; exit 1; }
	rm -rf $(MUTANT99_BAD) && mkdir -p $(MUTANT99_BAD)/rtl $(MUTANT99_BAD)/formal/mutant99
	cd $(PROJECT_DIR) && cp rtl/sf_sync.v rtl/sf_reset_sync.v rtl/sf_raw_writer.v $(MUTANT99_BAD)/rtl/
	cd $(PROJECT_DIR) && cp formal/mutant99/mutant99.sv $(MUTANT99_SBY) $(MUTANT99_BAD)/formal/mutant99/
	sed 's/<= BANK_LOADING;/<= BANK_FREE;/' $(PROJECT_DIR)/rtl/sf_sequencer.v > $(MUTANT99_BAD)/rtl/sf_sequencer.v
	@! cmp -s $(PROJECT_DIR)/rtl/sf_sequencer.v $(MUTANT99_BAD)/rtl/sf_sequencer.v \
	    || { echo "FAIL formal-mutant99-negative: sequencer copy unchanged"; exit 1; }
	cd $(MUTANT99_BAD) && sby -f -d work $(MUTANT99_SBY) pdr > $(MUTANT99_BAD)/pdr.log 2>&1; \
	    status=$$?; test $$status -eq 2 \
	    || { tail -20 $(MUTANT99_BAD)/pdr.log; echo "FAIL formal-mutant99-negative: sequencer copy not refused (sby status $$status)"; exit 1; }
	@grep -q 'failed assertion .*loader_covered' $(MUTANT99_BAD)/pdr.log \
	    || { echo "FAIL formal-mutant99-negative: no failed loader assertion on the sequencer copy"; exit 1; }
	@grep -h 'failed assertion\|DONE' $(FORMAL_BUILD)/mutant99_negative.log $(MUTANT99_BAD)/pdr.log
	@echo "PASS formal-mutant99-negative: both bad inputs were refused"

endif
