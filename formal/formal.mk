# ==========================================================================
#  formal.mk : formal proofs of the sequencer and the buffer gate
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

# --------------------------------------------------------------------------
#  Buffer gate
# --------------------------------------------------------------------------

BUFFER_GATE_SBY    = formal/buffer_gate/buffer_gate.sby
BUFFER_GATE_FAULTY = $(FORMAL_BUILD)/buffer_gate_faulty

.PHONY: formal-buffer-gate formal-buffer-gate-negative

# A measurement buffer word loads only while release 1.2's buffer gate
# enable is high, on the RTL of both releases
formal-buffer-gate: release-1.2-sources
	mkdir -p $(FORMAL_BUILD)
	cd $(PROJECT_DIR) && sby -f -d build/formal/buffer_gate_1_2 $(BUFFER_GATE_SBY) release_1_2 \
	    > $(FORMAL_BUILD)/buffer_gate_1_2.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/buffer_gate_1_2.log; echo "FAIL formal-buffer-gate: not proved on release 1.2"; exit 1; }
	cd $(PROJECT_DIR) && sby -f -d build/formal/buffer_gate_1_3 $(BUFFER_GATE_SBY) release_1_3 \
	    > $(FORMAL_BUILD)/buffer_gate_1_3.log 2>&1 \
	    || { tail -20 $(FORMAL_BUILD)/buffer_gate_1_3.log; echo "FAIL formal-buffer-gate: not proved on release 1.3"; exit 1; }
	@grep -h 'Temporal induction successful\|summary: successful proof\|DONE' \
	    $(FORMAL_BUILD)/buffer_gate_1_2.log $(FORMAL_BUILD)/buffer_gate_1_3.log
	@echo "PASS formal-buffer-gate"

# Passes only when a sequencer copy whose gate enable follows the last
# pipeline stage, so the gate opens a cycle after the first word write,
# fails in the base case with a trace.
formal-buffer-gate-negative: release-1.2-sources
	rm -rf $(BUFFER_GATE_FAULTY) && mkdir -p $(BUFFER_GATE_FAULTY)
	sed 's/buffer_clock_enable <= c0_valid | load_pipe_valid\[1\];/buffer_clock_enable <= c0_valid | load_pipe_valid[2];/' \
	    $(REL12_DIR)/rtl/sf_sequencer.v > $(BUFFER_GATE_FAULTY)/sf_sequencer.v
	@! cmp -s $(REL12_DIR)/rtl/sf_sequencer.v $(BUFFER_GATE_FAULTY)/sf_sequencer.v \
	    || { echo "FAIL formal-buffer-gate-negative: sequencer copy unchanged"; exit 1; }
	cd $(PROJECT_DIR) && sby -f -d build/formal/buffer_gate_faulty/work $(BUFFER_GATE_SBY) faulty \
	    > $(BUFFER_GATE_FAULTY)/faulty.log 2>&1 \
	    || { tail -20 $(BUFFER_GATE_FAULTY)/faulty.log; echo "FAIL formal-buffer-gate-negative: sequencer copy not refused"; exit 1; }
	@grep -q 'returned FAIL for basecase' $(BUFFER_GATE_FAULTY)/faulty.log \
	    || { echo "FAIL formal-buffer-gate-negative: no base case trace on the sequencer copy"; exit 1; }
	@grep -q 'failed assertion .*word_load_gate_open' $(BUFFER_GATE_FAULTY)/faulty.log \
	    || { echo "FAIL formal-buffer-gate-negative: no failed word load assertion"; exit 1; }
	@grep -h 'failed assertion\|DONE' $(BUFFER_GATE_FAULTY)/faulty.log
	@echo "PASS formal-buffer-gate-negative: the sequencer copy was refused"

# --------------------------------------------------------------------------
#  Release 1.3 RTL against release 1.2 RTL
# --------------------------------------------------------------------------

EQUIV_SBY       = formal/equiv_1_2_1_3/equiv_1_2_1_3.sby
EQUIV_INPUTS    = $(FORMAL_BUILD)/buffer_gate_equiv
EQUIV_NEGATIVE  = $(FORMAL_BUILD)/buffer_gate_equiv_negative
EQUIV_RTL_1_3   = $(sort $(wildcard $(PROJECT_DIR)/release/1.3/rtl/*.v))
EQUIV_TIMEOUT_S = 2400

.PHONY: formal-equiv-1.2-1.3-inputs formal-equiv-1.2-1.3 formal-equiv-1.2-1.3-negative

# Release 1.2's RTL with its modules renamed, both netlists, and the pairs
# of same-named registers outside the shared instances
formal-equiv-1.2-1.3-inputs: release-1.2-sources
	rm -rf $(EQUIV_INPUTS)/rtl_1_2 $(EQUIV_INPUTS)/netlist_1_* $(EQUIV_INPUTS)/register_pairs_*.svh
	mkdir -p $(EQUIV_INPUTS)/rtl_1_2
	for file in $(REL12_RTL_FILES); do \
	    sed -e 's/\bsf_/r12_sf_/g' -e 's/\bsnipefly\b/r12_snipefly/g' $$file \
	        > $(EQUIV_INPUTS)/rtl_1_2/r12_$$(basename $$file) || exit 1; \
	done
	cd $(PROJECT_DIR) && yosys -q -l $(EQUIV_INPUTS)/netlist_1_2.log \
	    -p "read_slang --top r12_snipefly -G GROUPS=4 $(EQUIV_INPUTS)/rtl_1_2/*.v formal/buffer_gate/cells.sv; prep -top r12_snipefly; flatten; opt_clean; write_json $(EQUIV_INPUTS)/netlist_1_2.json" \
	    || { tail -20 $(EQUIV_INPUTS)/netlist_1_2.log; echo "FAIL formal-equiv-1.2-1.3: release 1.2 not read"; exit 1; }
	cd $(PROJECT_DIR) && yosys -q -l $(EQUIV_INPUTS)/netlist_1_3.log \
	    -p "read_slang --top snipefly -G GROUPS=4 $(EQUIV_RTL_1_3) formal/buffer_gate/cells.sv; prep -top snipefly; flatten; opt_clean; write_json $(EQUIV_INPUTS)/netlist_1_3.json" \
	    || { tail -20 $(EQUIV_INPUTS)/netlist_1_3.log; echo "FAIL formal-equiv-1.2-1.3: release 1.3 not read"; exit 1; }
	python3 $(PROJECT_DIR)/formal/equiv_1_2_1_3/register_pairs.py $(EQUIV_INPUTS)/netlist_1_2.json \
	    $(EQUIV_INPUTS)/netlist_1_3.json $(EQUIV_INPUTS) \
	    || { echo "FAIL formal-equiv-1.2-1.3: register pairs not listed"; exit 1; }

# One run for each changed instance, which shares the other four, and
# together they make the proof. The buffer gate invariant is assumed in
# each, so the buffer gate proof must pass as well.
EQUIV_TASKS = buffer regs delta raw_writer coef_store

formal-equiv-1.2-1.3: formal-equiv-1.2-1.3-inputs formal-buffer-gate
	for task in $(EQUIV_TASKS); do \
	    cd $(PROJECT_DIR) && timeout $(EQUIV_TIMEOUT_S) sby -f -d build/formal/buffer_gate_equiv/$$task $(EQUIV_SBY) $$task \
	        > $(EQUIV_INPUTS)/$$task.log 2>&1 \
	        || { tail -20 $(EQUIV_INPUTS)/$$task.log; echo "FAIL formal-equiv-1.2-1.3: $$task not proved"; exit 1; }; \
	done
	@cd $(EQUIV_INPUTS) && grep -H 'Temporal induction successful\|summary: Elapsed clock\|DONE' $(addsuffix .log,$(EQUIV_TASKS))
	@echo "PASS formal-equiv-1.2-1.3"

# Passes only when a release 1.3 copy that inverts bit 0 of every buffer
# word on its way to the crossbar fails in the base case with a trace, and
# the buffer run without the buffer gate invariant fails its induction.
formal-equiv-1.2-1.3-negative: formal-equiv-1.2-1.3-inputs
	rm -rf $(EQUIV_NEGATIVE) && mkdir -p $(EQUIV_NEGATIVE)
	sed 's/assign buffer_flat\[entry\*16 +: 16\] = value;/assign buffer_flat[entry*16 +: 16] = {value[15:1], ~value[0]};/' \
	    $(PROJECT_DIR)/release/1.3/rtl/sf_meas_buffer.v > $(EQUIV_NEGATIVE)/sf_meas_buffer.v
	@! cmp -s $(PROJECT_DIR)/release/1.3/rtl/sf_meas_buffer.v $(EQUIV_NEGATIVE)/sf_meas_buffer.v \
	    || { echo "FAIL formal-equiv-1.2-1.3-negative: buffer copy unchanged"; exit 1; }
	cd $(PROJECT_DIR) && timeout $(EQUIV_TIMEOUT_S) sby -f -d build/formal/buffer_gate_equiv_negative/work $(EQUIV_SBY) negative \
	    > $(EQUIV_NEGATIVE)/negative.log 2>&1 \
	    || { tail -20 $(EQUIV_NEGATIVE)/negative.log; echo "FAIL formal-equiv-1.2-1.3-negative: buffer copy not refused"; exit 1; }
	@grep -q 'returned FAIL for basecase' $(EQUIV_NEGATIVE)/negative.log \
	    || { echo "FAIL formal-equiv-1.2-1.3-negative: no base case trace on the buffer copy"; exit 1; }
	cd $(PROJECT_DIR) && timeout $(EQUIV_TIMEOUT_S) sby -f -d build/formal/buffer_gate_equiv_negative/unassumed $(EQUIV_SBY) buffer_unassumed \
	    > $(EQUIV_NEGATIVE)/unassumed.log 2>&1 \
	    || { tail -20 $(EQUIV_NEGATIVE)/unassumed.log; echo "FAIL formal-equiv-1.2-1.3-negative: buffer run without the invariant not refused"; exit 1; }
	@grep -q 'returned FAIL for induction' $(EQUIV_NEGATIVE)/unassumed.log \
	    || { echo "FAIL formal-equiv-1.2-1.3-negative: no failed induction without the invariant"; exit 1; }
	@grep -h 'failed assertion\|DONE' $(EQUIV_NEGATIVE)/negative.log $(EQUIV_NEGATIVE)/unassumed.log
	@echo "PASS formal-equiv-1.2-1.3-negative: the buffer copy and the run without the invariant were refused"

endif
