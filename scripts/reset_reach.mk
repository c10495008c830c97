# ==========================================================================
#  reset_reach.mk : reset assertion reach within a clock cycle
# ==========================================================================

RESET_REACH_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RESET_REACH_BUILD   = $(RESET_REACH_ROOT)/build/reset_reach
RESET_REACH_SCRIPT  = $(RESET_REACH_ROOT)/scripts/reset_reach.py
RESET_REACH_PYTHON ?= python3
RESET_REACH_GROUPS  = 2 3 4
RESET_REACH_CASES   = core port both

.PHONY: reset-reach reset-reach-negative

# --------------------------------------------------------------------------
#  Netlists and report
# --------------------------------------------------------------------------

# One Yosys run for each size reads the RTL once and writes a flat netlist
# for each case. Stale netlists are removed first, so that a failed run
# cannot leave an old one to be checked.
# $(1) RTL folder, $(2) work folder
define reset_reach_run
	@test -n "$(PDK_ROOT)" || { echo "ERROR reset_reach: PDK_ROOT is not set"; echo "RESET REACH FAIL"; exit 2; }
	@test -f $(1)/snipefly.v || { echo "ERROR reset_reach: no RTL in $(1)"; echo "RESET REACH FAIL"; exit 2; }
	rm -rf $(2)
	@for groups in $(RESET_REACH_GROUPS); do \
	    work=$(2)/g$$groups; mkdir -p $$work; \
	    $(RESET_REACH_PYTHON) $(RESET_REACH_SCRIPT) --write-tops $(1) $$groups --pdk-root $(PDK_ROOT) --out $$work \
	        || { echo "RESET REACH FAIL"; exit 2; }; \
	    steps="read_verilog -sv $$work/reach_stubs.v $$work/reach_tops.v $(1)/*.v; design -save rtl"; \
	    for case in $(RESET_REACH_CASES); do \
	        steps="$$steps; design -load rtl; hierarchy -check -top reach_$$case; proc; flatten; opt; opt_clean"; \
	        steps="$$steps; write_json $$work/$$case.json"; \
	    done; \
	    start=$$(date +%s); \
	    TMPDIR=/tmp yosys -q -l $$work/yosys.log -p "$$steps" > $$work/yosys.out 2>&1 \
	        || { tail -5 $$work/yosys.log; echo "ERROR reset_reach: Yosys failed at G = $$groups, see $$work/yosys.log"; \
	             echo "RESET REACH FAIL"; exit 2; }; \
	    echo "netlists G = $$groups: $$(( $$(date +%s) - start )) s"; \
	done
	@runs=""; for groups in $(RESET_REACH_GROUPS); do for case in $(RESET_REACH_CASES); do \
	    runs="$$runs --run G=$$groups $$case $(2)/g$$groups/$$case.json"; done; done; \
	$(RESET_REACH_PYTHON) $(RESET_REACH_SCRIPT) $$runs --list $(2)/violations.txt > $(2)/report.txt; \
	status=$$?; cat $(2)/report.txt; exit $$status
endef

reset-reach:
	$(call reset_reach_run,$(RESET_REACH_ROOT)/release/1.4/rtl,$(RESET_REACH_BUILD)/release_1_4)

# --------------------------------------------------------------------------
#  Negative cases
# --------------------------------------------------------------------------

# Release 1.3 clears its registers from the reset pin at once. A copy of
# release 1.4 whose coefficient bank registers take rst_n asynchronously
# again must fail rule 2 in the cases that drive rst_n. That rst_n is
# already aligned, so rule 1 would not see the change, and in case port the
# tied rst_n removes the bank registers' reset altogether.
RESET_REACH_FAULTY = $(RESET_REACH_BUILD)/faulty_rtl

RESET_REACH_EXPECT = \
    'core rule1 SRAM pin u_top\.\(u_base\|gen_coef\[[0-9]*\]\.u_coef\)\.u_macro/' \
    'core rule1 flop u_top\.u_reg_port\.ack_toggle' \
    'core rule1 flop u_top\.u_reg_port\.rdata_hold\[' \
    'port rule1 flop u_top\.u_reg_port\.req_toggle' \
    'port rule1 flop u_top\.u_reg_port\.hold_'
RESET_REACH_FAULT = rule2 u_top\.gen_coef\[[0-9]*\]\.u_coef\.u_macro/.* from flop with asynchronous ARST u_top\.u_coef_store\.bank_

reset-reach-negative:
	-@$(MAKE) -s -f $(RESET_REACH_ROOT)/scripts/reset_reach.mk reset-reach-one \
	    RESET_REACH_RTL=$(RESET_REACH_ROOT)/release/1.3/rtl RESET_REACH_WORK=$(RESET_REACH_BUILD)/release_1_3
	rm -rf $(RESET_REACH_FAULTY)
	cp -r $(RESET_REACH_ROOT)/release/1.4/rtl $(RESET_REACH_FAULTY)
	sed -i '/meet on a bank/,/always @/s/always @(posedge clk) begin/always @(posedge clk or negedge rst_n) begin/' \
	    $(RESET_REACH_FAULTY)/sf_coef_store.v
	@! cmp -s $(RESET_REACH_ROOT)/release/1.4/rtl/sf_coef_store.v $(RESET_REACH_FAULTY)/sf_coef_store.v \
	    || { echo "RESET REACH NEGATIVE FAIL: the fault was not inserted"; exit 1; }
	-@$(MAKE) -s -f $(RESET_REACH_ROOT)/scripts/reset_reach.mk reset-reach-one \
	    RESET_REACH_RTL=$(RESET_REACH_FAULTY) RESET_REACH_WORK=$(RESET_REACH_BUILD)/faulty
	@failed=0; \
	for work in release_1_3 faulty; do \
	    report=$(RESET_REACH_BUILD)/$$work/report.txt; \
	    if ! tail -1 $$report 2>/dev/null | grep -q '^RESET REACH FAIL$$' || grep -q '^ERROR' $$report; then \
	        echo "RESET REACH NEGATIVE FAIL: $$work did not fail on violations alone"; failed=1; fi; \
	done; \
	list=$(RESET_REACH_BUILD)/release_1_3/violations.txt; \
	for groups in $(RESET_REACH_GROUPS); do for pattern in $(RESET_REACH_EXPECT); do \
	    grep -q "^G=$$groups $$pattern" $$list 2>/dev/null \
	        || { echo "RESET REACH NEGATIVE FAIL: release 1.3 at G = $$groups has no violation '$$pattern'"; failed=1; }; \
	done; done; \
	list=$(RESET_REACH_BUILD)/faulty/violations.txt; \
	for groups in $(RESET_REACH_GROUPS); do for case in core both; do \
	    grep -q "^G=$$groups $$case $(RESET_REACH_FAULT)" $$list 2>/dev/null \
	        || { echo "RESET REACH NEGATIVE FAIL: the faulty copy at G = $$groups, case $$case, passed rule 2"; failed=1; }; \
	done; done; \
	if [ $$failed = 0 ]; then \
	    echo "RESET REACH NEGATIVE PASS: release 1.3 fails rule 1 with the expected violations"; \
	    echo "RESET REACH NEGATIVE PASS: the faulty copy of release 1.4 fails rule 2"; \
	fi; \
	exit $$failed

.PHONY: reset-reach-one
reset-reach-one:
	$(call reset_reach_run,$(RESET_REACH_RTL),$(RESET_REACH_WORK))
