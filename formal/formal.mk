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

# --------------------------------------------------------------------------
#  Mutant 23
# --------------------------------------------------------------------------

MUTANT23_SBY   = formal/mutant23/mutant23.sby
MUTANT23_COPY  = build/formal/mutant23/sf_sequencer_copy.v
MUTANT23_QUEUE = $(FORMAL_BUILD)/mutant23_queue
MUTANT23_HEAD  = $(FORMAL_BUILD)/mutant23_head
MUTANT23_RTL   = rtl/sf_sync.v rtl/sf_reset_sync.v rtl/sf_raw_writer.v

.PHONY: formal-mutant23 formal-mutant23-negative

# The copy must differ from the design in its name and the toggle only.
formal-mutant23:
	mkdir -p $(FORMAL_BUILD)/mutant23
	sed -e 's/^module sf_sequencer #/module sf_sequencer_copy #/' \
	    -e "s/queue_head <= ~queue_head;/queue_head <= ~1'b0;/" \
	    $(PROJECT_DIR)/rtl/sf_sequencer.v > $(PROJECT_DIR)/$(MUTANT23_COPY)
	@test "$$(diff $(PROJECT_DIR)/rtl/sf_sequencer.v $(PROJECT_DIR)/$(MUTANT23_COPY) | grep -c '^>')" = 2 \
	    || { echo "FAIL formal-mutant23: sequencer copy not made as mutant 23"; exit 1; }
	cd $(PROJECT_DIR) && sby -f -d build/formal/mutant23_invariants $(MUTANT23_SBY) invariants \
	    > $(FORMAL_BUILD)/mutant23_invariants.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/mutant23_invariants.log; echo "FAIL formal-mutant23: invariants not proved"; exit 1; }
	cd $(PROJECT_DIR) && sby -f -d build/formal/mutant23_miter $(MUTANT23_SBY) miter \
	    > $(FORMAL_BUILD)/mutant23_miter.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/mutant23_miter.log; echo "FAIL formal-mutant23: miter not proved"; exit 1; }
	@grep -h 'summary: successful proof\|DONE' $(FORMAL_BUILD)/mutant23_invariants.log $(FORMAL_BUILD)/mutant23_miter.log
	@echo "PASS formal-mutant23"

# Passes only when both bad inputs fail with a counterexample: the
# invariants on a sequencer copy that takes a scan only from a queue of two,
# and the miter against a copy that loads the inverted bank on a completion.
formal-mutant23-negative:
	rm -rf $(MUTANT23_QUEUE) && mkdir -p $(MUTANT23_QUEUE)/rtl $(MUTANT23_QUEUE)/formal/mutant99 $(MUTANT23_QUEUE)/formal/mutant23
	cd $(PROJECT_DIR) && cp $(MUTANT23_RTL) $(MUTANT23_QUEUE)/rtl/
	cd $(PROJECT_DIR) && cp formal/mutant99/mutant99.sv $(MUTANT23_QUEUE)/formal/mutant99/
	cd $(PROJECT_DIR) && cp formal/mutant23/mutant23.sv $(MUTANT23_SBY) $(MUTANT23_QUEUE)/formal/mutant23/
	sed "s/(queue_count != 2'd0);/(queue_count == 2'd2);/" $(PROJECT_DIR)/rtl/sf_sequencer.v > $(MUTANT23_QUEUE)/rtl/sf_sequencer.v
	@! cmp -s $(PROJECT_DIR)/rtl/sf_sequencer.v $(MUTANT23_QUEUE)/rtl/sf_sequencer.v \
	    || { echo "FAIL formal-mutant23-negative: queue copy unchanged"; exit 1; }
	cd $(MUTANT23_QUEUE) && sby -f -d work $(MUTANT23_SBY) invariants_pdr > $(MUTANT23_QUEUE)/pdr.log 2>&1; \
	    status=$$?; test $$status -eq 2 \
	    || { tail -20 $(MUTANT23_QUEUE)/pdr.log; echo "FAIL formal-mutant23-negative: queue copy not refused (sby status $$status)"; exit 1; }
	@grep -q 'failed assertion .*queue_single_holds' $(MUTANT23_QUEUE)/pdr.log \
	    || { echo "FAIL formal-mutant23-negative: no failed queue assertion on the queue copy"; exit 1; }
	rm -rf $(MUTANT23_HEAD) && mkdir -p $(MUTANT23_HEAD)/rtl $(MUTANT23_HEAD)/formal/mutant99 $(MUTANT23_HEAD)/formal/mutant23 $(MUTANT23_HEAD)/build/formal/mutant23
	cd $(PROJECT_DIR) && cp $(MUTANT23_RTL) rtl/sf_sequencer.v $(MUTANT23_HEAD)/rtl/
	cd $(PROJECT_DIR) && cp formal/mutant99/mutant99.sv $(MUTANT23_HEAD)/formal/mutant99/
	cd $(PROJECT_DIR) && cp formal/mutant23/mutant23.sv $(MUTANT23_SBY) $(MUTANT23_HEAD)/formal/mutant23/
	sed -e 's/^module sf_sequencer #/module sf_sequencer_copy #/' \
	    -e 's/queue_head <= complete_bank;/queue_head <= ~complete_bank;/' \
	    $(PROJECT_DIR)/rtl/sf_sequencer.v > $(MUTANT23_HEAD)/$(MUTANT23_COPY)
	@grep -q 'queue_head <= ~complete_bank;' $(MUTANT23_HEAD)/$(MUTANT23_COPY) \
	    || { echo "FAIL formal-mutant23-negative: head copy unchanged"; exit 1; }
	cd $(MUTANT23_HEAD) && sby -f -d work $(MUTANT23_SBY) negative > $(MUTANT23_HEAD)/pdr.log 2>&1 \
	    || { tail -20 $(MUTANT23_HEAD)/pdr.log; echo "FAIL formal-mutant23-negative: miter not refused on the head copy"; exit 1; }
	@grep -q 'failed assertion .*outputs_equal_holds' $(MUTANT23_HEAD)/pdr.log \
	    || { echo "FAIL formal-mutant23-negative: no failed output assertion on the head copy"; exit 1; }
	@grep -h 'failed assertion\|DONE' $(MUTANT23_QUEUE)/pdr.log $(MUTANT23_HEAD)/pdr.log
	@echo "PASS formal-mutant23-negative: both bad inputs were refused"

endif
