# ==========================================================================
#  release_1_3.mk : synthesis and equivalence of release 1.3
# ==========================================================================

ifndef RELEASE_1_3_TOOLS_MK
RELEASE_1_3_TOOLS_MK := 1

# Release 1.3 is a new layout of its own RTL, in a build folder of its own.
R13_RTL_DIR       = $(PROJECT_DIR)/release/1.3/rtl
R13_RTL_FILES     = $(sort $(wildcard $(R13_RTL_DIR)/*.v))
R13_BUILD         = $(FLOW_BUILD)/release_1_3
R13_SYNTH_DIR     = $(FLOW_BUILD)/synth_1_3
R13_SYNTH_NETLIST = $(R13_SYNTH_DIR)/snipefly.v

# --------------------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------------------

$(eval $(call content_stamp,r13_synth,$(R13_RTL_FILES) $(SYNTH_SDC) $(PROJECT_DIR)/tools/synth.tcl))
$(eval $(call content_stamp,r13_reference,$(R13_RTL_FILES)))

.PHONY: synth-1.3
synth-1.3: $(R13_SYNTH_NETLIST)

$(R13_SYNTH_NETLIST): $(STAMP_DIR)/r13_synth.sum
	mkdir -p $(R13_SYNTH_DIR)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) \
	    gatesyn tools/synth.tcl $(R13_SYNTH_DIR) $(SYNTH_SDC) $(R13_RTL_FILES) > $(R13_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(R13_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(R13_SYNTH_DIR)/synth.log

$(R13_SYNTH_DIR)/reference.v: $(STAMP_DIR)/r13_reference.sum
	mkdir -p $(R13_SYNTH_DIR)
	gatesyn ref --top snipefly -G GROUPS=4 \
	    --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib \
	    --findings $(R13_SYNTH_DIR)/reference.findings -o $@ $(R13_RTL_FILES)

# --------------------------------------------------------------------------
#  Equivalence
# --------------------------------------------------------------------------

# The synthesized netlist against the RTL with the synthesis stages as
# hints, and the final netlist in functional mode as for the other releases
R13_EQUIV_SYNTH_DIR = $(R13_BUILD)/equiv_synth
R13_EQUIV_FINAL_DIR = $(FLOW_BUILD)/equiv_1_3
R13_FINAL_NETLIST   = $(R13_BUILD)/snipefly.v

.PHONY: equiv-synth-1.3 equiv-1.3
equiv-synth-1.3: $(R13_SYNTH_NETLIST) $(R13_SYNTH_DIR)/reference.v
	rm -rf $(R13_EQUIV_SYNTH_DIR) && mkdir -p $(R13_EQUIV_SYNTH_DIR)/in
	cp -r $(R13_SYNTH_DIR)/reference.v $(R13_SYNTH_DIR)/reference.v.boxes $(R13_SYNTH_NETLIST) \
	    $(R13_SYNTH_DIR)/stages $(R13_EQUIV_SYNTH_DIR)/in/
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
	    "log_file: eqcheck.log" > $(R13_EQUIV_SYNTH_DIR)/job.yaml
	cd $$(realpath $(R13_EQUIV_SYNTH_DIR)) && eqcheck --config job.yaml

equiv-1.3: $(R13_FINAL_NETLIST)
	$(call equiv_layout,$(R13_EQUIV_FINAL_DIR),$(R13_FINAL_NETLIST),$(R13_RTL_FILES))

# Release 1.3.1's final netlist, a new layout of the same synthesis, against
# release 1.3's RTL
R131_EQUIV_FINAL_DIR = $(FLOW_BUILD)/equiv_1_3_1
R131_FINAL_NETLIST   = $(FLOW_BUILD)/release_1_3_1/snipefly.v

.PHONY: equiv-1.3.1
equiv-1.3.1: $(R131_FINAL_NETLIST)
	$(call equiv_layout,$(R131_EQUIV_FINAL_DIR),$(R131_FINAL_NETLIST),$(R13_RTL_FILES))

# Release 1.3's synthesized netlist against release 1.2's RTL, which has
# five clock gates where release 1.3 has 28. Each gate stands for the
# enable of its registers, and both designs start from their resets held
# for four ticks, since the measurement buffer's words load only while the
# buffer gate is open, which holds from reset on and not in every state.
# Scan is held off.
R13_EQUIV_1_2_DIR = $(R13_BUILD)/equiv_1_2_rtl

.PHONY: equiv-rtl-1.2-1.3
equiv-rtl-1.2-1.3: $(R13_SYNTH_NETLIST) release-1.2-sources
	rm -rf $(R13_EQUIV_1_2_DIR) && mkdir -p $(R13_EQUIV_1_2_DIR)/in
	gatesyn ref --top snipefly -G GROUPS=4 \
	    --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib \
	    --findings $(R13_EQUIV_1_2_DIR)/reference.findings -o $(R13_EQUIV_1_2_DIR)/in/reference.v $(REL12_RTL_FILES)
	cp $(R13_SYNTH_NETLIST) $(R13_EQUIV_1_2_DIR)/in/snipefly.v
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/snipefly.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: snipefly" \
	    "verilog_design2_top: snipefly" \
	    "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(SRAM_LIB_DIR)/$(SRAM_VIEW)_slow_1p08V_125C.lib']" \
	    "mode: reset" \
	    "reset: {rst_n: 0, reg_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "unset_registers: chosen_after_reset" \
	    "clock_gates: as_enables" \
	    "constants: {scan_en: 0}" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk, reg_clk]" \
	    "control_rule: off" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(R13_EQUIV_1_2_DIR)/job.yaml
	cd $$(realpath $(R13_EQUIV_1_2_DIR)) && eqcheck --config job.yaml

endif
