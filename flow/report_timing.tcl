# ==========================================================================
#  report_timing.tcl : slack of a stage by path class
# ==========================================================================
#
# Environment: ODB_FILE, SDC_FILE, REPORT_DIR, SLOW_LIB_FILES,
# FAST_LIB_FILES, PLATFORM_DIR, PDK_ROOT, CLOCK_TREE_BUILT behind the tree,
# and PARASITICS (placement or extracted). The SDC is read as sign-off
# reads it, with the test pins held by case analysis.

set ::env(DESIGN_DIR) [file dirname [file normalize [info script]]]
source $::env(DESIGN_DIR)/geometry.tcl
source $::env(DESIGN_DIR)/parasitics.tcl
source $::env(DESIGN_DIR)/sram_clocks.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source $::env(DESIGN_DIR)/layer_rc.tcl
file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)

# Parasitics come before the SDC, whose port budgets count from the clock
# arrivals that they give.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
    extract_corners $report/parasitics
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)

# --------------------------------------------------------------------------
#  Whole design
# --------------------------------------------------------------------------

set summary [open $report/summary.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        puts $summary [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] \
            [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
}

# Port budget references
foreach clock {clk reg_clk} {
    set budget [at_mean_arrival $clock]
    if {[llength $budget] < 4} continue
    set pin [lindex $budget 3]
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in scene slow"
    }
    puts $summary [format "%-7s port budgets from %s, clock %.4f ns (slow)" $clock \
        [get_full_name $pin] [expr {($early + $late) / 2}]]
}

foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    puts $summary [format "%-17s violators %d" $check [regexp -all -line {VIOLATED} $text]]
}
close $summary

# --------------------------------------------------------------------------
#  SRAM clock advance
# --------------------------------------------------------------------------

if {$::clock_tree_built} {
    write_sram_clocks $report/sram_clocks.txt slow
}

# --------------------------------------------------------------------------
#  Path classes
# --------------------------------------------------------------------------

# Each class names its start and end points by pattern; bus indexes are
# left out, because brackets are wildcards in these queries.
proc points {kind patterns} {
    set found {}
    foreach pattern $patterns {
        switch $kind {
            cells { set found [concat $found [get_cells -quiet $pattern]] }
            ports { set found [concat $found [get_ports -quiet $pattern]] }
        }
    }
    return $found
}

set classes {
    "SRAM read to capture flop"       {cells {*u_macro}}                     {cells {*u_coef.dout_q* *u_raw?.dout_q* u_base.dout_q*}}
    "SRAM address and control"        {cells {*}}                            {cells {*u_macro}}
    "capture flop to group operand"   {cells {*u_coef.dout_q*}}              {cells {*u_group.op_coef*}}
    "crossbar broadcast"              {cells {u_meas_buffer.* u_crossbar.*}} {cells {*u_group.op_tap*}}
    "multiplier, partial products"    {cells {*u_group.op_*}}                {cells {*u_group.part_*}}
    "multiplier, products"            {cells {*u_group.part_*}}              {cells {*u_group.product*}}
    "reduce"                          {cells {*u_group.product*}}            {cells {*u_group.sum*}}
    "accumulate"                      {cells {*u_group.sum* *u_group.acc*}}  {cells {*u_group.acc*}}
    "round and shift"                 {cells {*u_group.acc*}}                {cells {*u_group.rounded*}}
    "delta unit"                      {cells {u_delta.* *u_group.rounded* *u_group.out_*}} {cells {u_delta.*}}
    "feed-through input to stage 1"   {ports {ft_in_*}}                      {cells {*ft_stage1*}}
    "feed-through stage 1 to stage 2" {cells {*ft_stage1*}}                  {cells {*ft_stage2*}}
    "feed-through stage 2 to output"  {cells {*ft_stage2*}}                  {ports {ft_out_*}}
    "AFE inputs"                      {ports {afe_valid afe_sop afe_data*}}  {cells {*}}
    "AFE ready output"                {cells {*}}                            {ports {afe_ready}}
    "delta stream outputs"            {cells {*}}                            {ports {dlt_valid dlt_last dlt_data*}}
    "delta ready input"               {ports {dlt_ready}}                    {cells {*}}
    "register port inputs"            {ports {rp_req rp_we rp_addr* rp_wdata*}} {cells {*}}
    "register port outputs"           {cells {*}}                            {ports {rp_ack rp_rdata* rp_irq}}
    "port to core crossing"           {cells {u_reg_port.req_toggle* u_reg_port.hold_*}} {cells {*}}
    "core to port crossing"           {cells {u_reg_port.ack_toggle* u_reg_port.rdata_hold* u_regs.irq_level*}} {cells {*}}
    "reset inputs"                    {ports {rst_n reg_rst_n}}              {cells {*}}
    "clip flags to register file"     {cells {*u_group.out_clip* *u_group.out_valid*}} {cells {u_regs.clip_seen*}}
    "clip count"                      {cells {u_regs.clip_*}}                {cells {u_regs.clip_count* u_regs.status_sticky*}}
    "register file"                   {cells {*}}                            {cells {u_regs.*}}
    "DONE and IRQ_ENABLE[7] (1.2)"    {cells {*}}                            {cells {spare_c30_sdff_1 spare_c43_sdff_1}}
    "delta ready to DONE (1.2)"       {ports {dlt_ready}}                    {cells {spare_c30_sdff_1}}
}

set table [open $report/classes.txt w]
puts $table [format "%-34s %9s  %s" class "slack/ns" "start -> end"]
foreach {label from to} $classes {
    if {![llength [points {*}$from]] || ![llength [points {*}$to]]} {
        puts $table [format "%-34s %9s" $label "no cells"]
        continue
    }
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 \
        -from [points {*}$from] -to [points {*}$to]]
    if {![llength $paths]} {
        puts $table [format "%-34s %9s" $label "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $table [format "%-34s %9.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set file $report/class_[string map {" " _ "," "" "-" _} $label].txt
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {capacitance slew fanout} \
        -from [points {*}$from] -to [points {*}$to] > $file
}
close $table

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report/worst_setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} \
    > $report/worst_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $report/worst_hold.txt
