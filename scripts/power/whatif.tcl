# ==========================================================================
#  whatif.tcl : smaller clock cells tried on the signed-off layout
# ==========================================================================

set signoff $::env(SIGNOFF_DIR)
set out     $::env(OUT_DIR)
set corner  $::env(CORNER)
set power   [expr {$::env(MEASURE) eq "power"}]

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# Libraries and parasitics
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
read_parasitics $spef

if {$power} {
    # Port loads and workload activity, as in the power check
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $signoff/power/ports.sdc
    namespace eval ::so {}
    source $signoff/activity/activity.tcl
} else {
    # Func mode as the sign-off times it. These constraints are written in
    # femtofarads, and the parasitics are read again after them.
    set_cmd_units -time ns -capacitance fF -resistance kOhm
    source $signoff/timing/func/$corner/effective.sdc
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef
}

foreach inst [sta::network_leaf_instances] {
    set plain([string map {\\ {}} [get_full_name $inst]]) $inst
}

# Clock pins of the clk flops
set flop_clocks {}
set handle [open $out/flops.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell root
    if {$root eq "clk"} {
        lappend flop_clocks [get_pins -of_objects $plain($name) -filter "lib_pin_name == CLK"]
    }
}
close $handle

proc capture {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

proc measure {label} {
    if {$::power} {
        puts "MEASURE $label"
        puts [capture report_power -digits 6]
    } else {
        set setup [lindex [capture report_worst_slack -max -digits 4] end]
        set hold [lindex [capture report_worst_slack -min -digits 4] end]
        puts "MEASURE $label setup $setup hold $hold"
        puts [capture report_clock_latency -clock clk -digits 4]
        puts [capture report_clock_skew -setup -digits 4]
        puts [capture report_clock_skew -hold -digits 4]
        puts [capture report_checks -path_delay max -format end -group_path_count 2 -digits 4]
        set early 1e9
        set late -1e9
        foreach pin $::flop_clocks {
            set value [get_property $pin arrival_max_rise]
            if {$value < $early} { set early $value }
            if {$value > $late} { set late $value }
        }
        puts [format "FLOPS %s clk pins %d late arrival %.4f to %.4f ns spread %.4f ns" \
            $label [llength $::flop_clocks] $early $late [expr {$late - $early}]]
    }
    flush stdout
}

measure signed_off

# Smaller cells, one group after the other
foreach group {leaf pads hubs} {
    set handle [open $out/resize_$group.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line name cell
        replace_cell $plain($name) $cell
    }
    close $handle
    measure $group
}
