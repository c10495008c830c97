# ==========================================================================
#  report_gate_enables.tcl : clock-gate enable paths at both corners
# ==========================================================================
#
# Environment: ODB_FILE, SDC_FILE, REPORT_DIR, SLOW_LIB_FILES,
# FAST_LIB_FILES, PLATFORM_DIR, PDK_ROOT, CLOCK_TREE_BUILT behind the tree,
# PARASITICS (placement or extracted), and ENABLE_MARGIN, the least slack
# that passes (ns, default 0). The SDC is read as sign-off reads it, with
# the test pins held by case analysis.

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

if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
    extract_corners $report/parasitics
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)

set margin [expr {[info exists ::env(ENABLE_MARGIN)] ? $::env(ENABLE_MARGIN) : 0.0}]

# --------------------------------------------------------------------------
#  Enable paths
# --------------------------------------------------------------------------

# Each gate's enable pin is an endpoint of its own. A gate without a timed
# path into its enable fails, as does any slack under the margin.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {![llength $gates]} {
    error "no clock gate in the design"
}

set table [open $report/gate_enables.txt w]
puts $table [format "%-48s %9s %9s %9s %9s  %s" gate "setup/s" "setup/f" "hold/s" "hold/f" "worst start"]
set failed 0
set worst_setup 1e9
set worst_hold 1e9
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    set slacks {}
    set start ""
    foreach {delay corner} {max slow max fast min slow min fast} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -to $pin]
        if {![llength $paths]} {
            lappend slacks "none"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        lappend slacks [format %.3f $slack]
        if {$slack < $margin} {
            incr failed
        }
        if {$delay eq "max"} {
            set worst_setup [expr {min($worst_setup, $slack)}]
            if {$corner eq "slow"} {
                set start [get_full_name [get_property $path startpoint]]
            }
        } else {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
    puts $table [format "%-48s %9s %9s %9s %9s  %s" [get_full_name $gate] {*}$slacks $start]
}
close $table

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} \
    -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] > $report/gate_enables_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 \
    -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] > $report/gate_enables_hold.txt

puts [format "Gate enables: %d gates, worst setup %.3f ns, worst hold %.3f ns, margin %.3f ns, %d misses" \
    [llength $gates] $worst_setup $worst_hold $margin $failed]
if {$failed} {
    puts "GATE ENABLES FAIL"
    exit 1
}
puts "GATE ENABLES PASS"
