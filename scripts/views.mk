# ==========================================================================
#  views.mk : hand-off views held to the final layout
# ==========================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(filter %/scripts/checks.mk scripts/checks.mk,$(MAKEFILE_LIST)),)
include $(PROJECT_DIR)/scripts/checks.mk
endif

VIEWS_DIR       ?= $(FLOW_BUILD)/views
VIEWS_CHECK_DIR  = $(VIEWS_DIR)_check
VIEWS_NEGATIVE   = $(VIEWS_CHECK_DIR)/negative
PROVEN_NETLIST  ?= $(FLOW_BUILD)/$(subst -,_,$(subst .,_,$(RELEASE_EQUIV)))/in/snipefly.v
VIEWS_BUILT      = $(VIEWS_DIR)/snipefly_fast.lib

CHECK_LEF = $(CHECKS_PYTHON) $(CHECKS_DIR)/check_lef.py --tech-lef $(CHECK_TECH_LEF) --def $(FINAL_DEF)

# $(1) corner, $(2) SPEF, $(3) flat timing file
flat_timing_run = CORNER=$(1) LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS_$(1))" DEF_FILE=$(FINAL_DEF) \
    SPEF_FILE=$(2) SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc OUT_FILE=$(3) \
    openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_DIR)/check_timing_model.tcl

COMPARE_TIMING = $(CHECKS_PYTHON) $(CHECKS_DIR)/compare_timing_model.py --sdc $(VIEWS_DIR)/snipefly_func.sdc

CHECK_NETLIST = $(CHECKS_PYTHON) $(CHECKS_DIR)/check_netlist.py --final $(RELEASE_DIR)/snipefly.v \
    --from-def $(VIEWS_CHECK_DIR)/def_netlist.v --proven $(PROVEN_NETLIST)

.PHONY: views-check views-check-negative views-check-lef views-check-timing views-check-netlist

views-check: views-check-lef views-check-timing views-check-netlist

# --------------------------------------------------------------------------
#  Abstract
# --------------------------------------------------------------------------

views-check-lef: $(VIEWS_BUILT)
	$(CHECK_LEF) --lef $(VIEWS_DIR)/snipefly.lef

# --------------------------------------------------------------------------
#  Timing models
# --------------------------------------------------------------------------

# Flat timing of the final DEF with the view's own SPEF, one corner a session
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(VIEWS_DIR)/snipefly_%.spef $(VIEWS_BUILT) $(FINAL_DEF) $(CHECKS_DIR)/check_timing_model.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call flat_timing_run,$*,$<,$@.new) > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/flat_$*.log; echo "FAIL views_check: flat timing of $* did not finish"; exit 1; }
	mv $@.new $@

views-check-timing: $(VIEWS_BUILT) $(VIEWS_CHECK_DIR)/flat_slow.tsv $(VIEWS_CHECK_DIR)/flat_fast.tsv
	status=0; \
	for corner in slow fast; do \
	    $(COMPARE_TIMING) --lib $(VIEWS_DIR)/snipefly_$$corner.lib --flat $(VIEWS_CHECK_DIR)/flat_$$corner.tsv \
	        > $(VIEWS_CHECK_DIR)/compare_$$corner.log 2>&1 || status=1; \
	    grep -v '^NOTE' $(VIEWS_CHECK_DIR)/compare_$$corner.log; \
	done; exit $$status

# --------------------------------------------------------------------------
#  Netlist
# --------------------------------------------------------------------------

$(VIEWS_CHECK_DIR)/def_netlist.v: $(FINAL_DEF) $(CHECKS_DIR)/write_def_netlist.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS_slow)" DEF_FILE=$(FINAL_DEF) NETLIST_FILE=$@.new \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_DIR)/write_def_netlist.tcl \
	    > $(VIEWS_CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/def_netlist.log; echo "FAIL views_check: no netlist from the DEF"; exit 1; }
	mv $@.new $@

views-check-netlist: $(VIEWS_BUILT) $(VIEWS_CHECK_DIR)/def_netlist.v $(RELEASE_EQUIV)
	$(CHECK_NETLIST) --view $(VIEWS_DIR)/snipefly.v --record $(VIEWS_CHECK_DIR)/netlist.sha256

# --------------------------------------------------------------------------
#  Bad inputs
# --------------------------------------------------------------------------

# Abstract: a pin left out, a pin moved to another layer, the cover over
# the pins as write_abstract_lef leaves it, a line it can't read.
# Timing: a clock-to-output 25 ps late, as a clock-port driver gives, and a
# flat figure cut short. Netlist: one instance on another master, and a
# stray token.
views-check-negative: $(VIEWS_BUILT) $(VIEWS_CHECK_DIR)/flat_slow.tsv $(VIEWS_CHECK_DIR)/def_netlist.v
	mkdir -p $(VIEWS_NEGATIVE)
	awk '/^  PIN afe_valid$$/ { skip = 1 } !skip { print } /^  END afe_valid$$/ { skip = 0 }' \
	    $(VIEWS_DIR)/snipefly.lef > $(VIEWS_NEGATIVE)/pin_missing.lef
	! cmp -s $(VIEWS_DIR)/snipefly.lef $(VIEWS_NEGATIVE)/pin_missing.lef
	$(call expect_fail,check_lef pin missing,$(VIEWS_NEGATIVE)/pin_missing.log,$(CHECK_LEF) --lef $(VIEWS_NEGATIVE)/pin_missing.lef)
	grep -q '^FAIL lef pins: .*missing 1' $(VIEWS_NEGATIVE)/pin_missing.log
	awk '/^  PIN dlt_ready$$/ { pin = 1 } pin && /^      LAYER Metal/ { sub(/Metal[0-9]/, "Metal3"); pin = 0 } { print }' \
	    $(VIEWS_DIR)/snipefly.lef > $(VIEWS_NEGATIVE)/pin_layer.lef
	! cmp -s $(VIEWS_DIR)/snipefly.lef $(VIEWS_NEGATIVE)/pin_layer.lef
	$(call expect_fail,check_lef pin layer,$(VIEWS_NEGATIVE)/pin_layer.log,$(CHECK_LEF) --lef $(VIEWS_NEGATIVE)/pin_layer.lef)
	grep -q '^FAIL lef pin shapes: .*dlt_ready on' $(VIEWS_NEGATIVE)/pin_layer.log
	awk '/^  SIZE / { width = $$2; height = $$4 } /^  OBS$$/ { obs = 1 } \
	    obs && /RECT/ { if (seen[layer]++) next; $$0 = "     RECT  0 0 " width " " height " ;" } \
	    /LAYER/ { layer = $$2 } { print }' $(VIEWS_DIR)/snipefly.lef > $(VIEWS_NEGATIVE)/cover.lef
	$(call expect_fail,check_lef cover over pins,$(VIEWS_NEGATIVE)/cover.log,$(CHECK_LEF) --lef $(VIEWS_NEGATIVE)/cover.lef)
	grep -q '^FAIL lef cover Metal2: .*pins covered' $(VIEWS_NEGATIVE)/cover.log
	sed '0,/^    USE SIGNAL ;/s//    USE SIGNAL ;\n    TAPER DEFAULT ;/' $(VIEWS_DIR)/snipefly.lef > $(VIEWS_NEGATIVE)/garbled.lef
	$(call expect_fail,check_lef unread line,$(VIEWS_NEGATIVE)/garbled.log,$(CHECK_LEF) --lef $(VIEWS_NEGATIVE)/garbled.lef)
	awk '$$1 == "clock_to_output_max" && $$2 == "dlt_valid" { $$5 = sprintf("%.6f", $$5 - 0.025) } { print }' \
	    $(VIEWS_CHECK_DIR)/flat_slow.tsv > $(VIEWS_NEGATIVE)/late.tsv
	$(call expect_fail,compare_timing_model 25 ps,$(VIEWS_NEGATIVE)/late.log,$(COMPARE_TIMING) --lib $(VIEWS_DIR)/snipefly_slow.lib --flat $(VIEWS_NEGATIVE)/late.tsv)
	grep -q '^FAIL timing slow: dlt_valid clock to output, late' $(VIEWS_NEGATIVE)/late.log
	grep -v '^hold rp_' $(VIEWS_CHECK_DIR)/flat_slow.tsv > $(VIEWS_NEGATIVE)/short.tsv
	$(call expect_fail,compare_timing_model missing figures,$(VIEWS_NEGATIVE)/short.log,$(COMPARE_TIMING) --lib $(VIEWS_DIR)/snipefly_slow.lib --flat $(VIEWS_NEGATIVE)/short.tsv)
	sed '0,/^ sg13g2_buf_1 /s// sg13g2_buf_2 /' $(VIEWS_DIR)/snipefly.v > $(VIEWS_NEGATIVE)/master.v
	! cmp -s $(VIEWS_DIR)/snipefly.v $(VIEWS_NEGATIVE)/master.v
	$(call expect_fail,check_netlist other master,$(VIEWS_NEGATIVE)/master.log,$(CHECK_NETLIST) --view $(VIEWS_NEGATIVE)/master.v --record $(VIEWS_NEGATIVE)/master.sha256)
	grep -q '1 other masters' $(VIEWS_NEGATIVE)/master.log
	sed '0,/^ wire /s//%wire /' $(VIEWS_DIR)/snipefly.v > $(VIEWS_NEGATIVE)/garbled.v
	$(call expect_fail,check_netlist unread token,$(VIEWS_NEGATIVE)/garbled_v.log,$(CHECK_NETLIST) --view $(VIEWS_NEGATIVE)/garbled.v --record $(VIEWS_NEGATIVE)/garbled.sha256)
