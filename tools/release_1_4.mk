# ==========================================================================
#  release_1_4.mk : synthesis and equivalence of release 1.4
# ==========================================================================

ifndef RELEASE_1_4_TOOLS_MK
RELEASE_1_4_TOOLS_MK := 1

# Release 1.4 is a new layout of its own RTL, in a build folder of its own.
R14_RTL_DIR       = $(PROJECT_DIR)/release/1.4/rtl
R14_RTL_FILES     = $(sort $(wildcard $(R14_RTL_DIR)/*.v))
R14_SYNTH_DIR     = $(FLOW_BUILD)/synth_1_4
R14_SYNTH_NETLIST = $(R14_SYNTH_DIR)/snipefly.v

# --------------------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------------------

$(eval $(call content_stamp,r14_synth,$(R14_RTL_FILES) $(SYNTH_SDC) $(PROJECT_DIR)/tools/synth.tcl))
$(eval $(call content_stamp,r14_reference,$(R14_RTL_FILES)))

.PHONY: synth-1.4
synth-1.4: $(R14_SYNTH_NETLIST)

$(R14_SYNTH_NETLIST): $(STAMP_DIR)/r14_synth.sum
	mkdir -p $(R14_SYNTH_DIR)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) \
	    gatesyn tools/synth.tcl $(R14_SYNTH_DIR) $(SYNTH_SDC) $(R14_RTL_FILES) > $(R14_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(R14_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(R14_SYNTH_DIR)/synth.log

$(R14_SYNTH_DIR)/reference.v: $(STAMP_DIR)/r14_reference.sum
	mkdir -p $(R14_SYNTH_DIR)
	gatesyn ref --top snipefly -G GROUPS=4 \
	    --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib \
	    --findings $(R14_SYNTH_DIR)/reference.findings -o $@ $(R14_RTL_FILES)

# --------------------------------------------------------------------------
#  Equivalence
# --------------------------------------------------------------------------

# The synthesized netlist against the RTL with the synthesis stages as
# hints, and the final netlist in functional mode as for the other releases
R14_EQUIV_SYNTH_DIR = $(FLOW_BUILD)/release_1_4/equiv_synth
R14_EQUIV_FINAL_DIR = $(FLOW_BUILD)/equiv_1_4
R14_FINAL_NETLIST   = $(FLOW_BUILD)/release_1_4/snipefly.v

.PHONY: equiv-synth-1.4 equiv-1.4
equiv-synth-1.4: $(R14_SYNTH_NETLIST) $(R14_SYNTH_DIR)/reference.v
	rm -rf $(R14_EQUIV_SYNTH_DIR) && mkdir -p $(R14_EQUIV_SYNTH_DIR)/in
	cp -r $(R14_SYNTH_DIR)/reference.v $(R14_SYNTH_DIR)/reference.v.boxes $(R14_SYNTH_NETLIST) \
	    $(R14_SYNTH_DIR)/stages $(R14_EQUIV_SYNTH_DIR)/in/
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/snipefly.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: snipefly" \
	    "verilog_design2_top: snipefly" \
	    "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk, reg_clk]" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(R14_EQUIV_SYNTH_DIR)/job.yaml
	cd $$(realpath $(R14_EQUIV_SYNTH_DIR)) && eqcheck --config job.yaml

equiv-1.4: $(R14_FINAL_NETLIST)
	$(call equiv_layout,$(R14_EQUIV_FINAL_DIR),$(R14_FINAL_NETLIST),$(R14_RTL_FILES))

endif
