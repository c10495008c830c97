# ==========================================================================
#  synth.tcl : gatesyn synthesis of snipefly
# ==========================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram    RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

file mkdir $out_dir

# --------------------------------------------------------------------------
#  Libraries
# --------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef

# sg13g2_slgcp_1 stays usable, because the clock-gate wrapper instantiates it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

set_thread_count 8

# --------------------------------------------------------------------------
#  Design rules
# --------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's register checks and the equivalence proof can pair
# every register of the RTL with its flip-flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top snipefly -parameter GROUPS=4 $sources

# --------------------------------------------------------------------------
#  Constraints and build
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Synthesis builds against a late derate 5% above the layout's, because the
# placed multipliers and carry chains come out longer than its estimate.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
#  Results
# --------------------------------------------------------------------------

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/snipefly.v
