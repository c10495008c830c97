# ==========================================================================
#  clock_report.tcl : insertion delay, skew and SRAM clock advance
# ==========================================================================

set corner $::env(CORNER)
set mode   $::env(CLOCK_MODE)
if {$mode ni {ideal propagated}} {
    error "clock_report: CLOCK_MODE must be ideal or propagated, not $mode"
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# --------------------------------------------------------------------------
#  Clocks and parasitics
# --------------------------------------------------------------------------

if {$mode eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF [file tail $::env(SPEF_FILE)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# --------------------------------------------------------------------------
#  Arrivals
# --------------------------------------------------------------------------

# Latest rising arrival at a clock pin, derates included. Ideal clocks
# arrive at their edge, which is taken as 0.
proc arrival {pin} {
    if {$::env(CLOCK_MODE) eq "ideal"} {
        return 0.0
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc stats {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$total / [llength $values]}] $high]
}

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
    error "clock_report: no $sram_master instances"
}

set lines {}
lappend lines "corner $corner, $mode clocks, parasitics from $parasitics, latest rising arrival in ns"
lappend lines ""
lappend lines [format "%-8s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
set skews {}
foreach clock {clk reg_clk} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        error "clock_report: no registers on $clock"
    }
    set values {}
    foreach pin $registers {
        lappend values [arrival $pin]
    }
    lassign [stats $values] low mean high
    dict set skews $clock [expr {$high - $low}]
    lappend lines [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock registers \
        [llength $values] $low $mean $high [expr {$high - $low}]]

    set values {}
    foreach sram $srams {
        set pin [get_pins [get_full_name $sram]/A_CLK]
        if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
            lappend values [arrival $pin]
        }
    }
    if {[llength $values]} {
        lassign [stats $values] low mean high
        lappend lines [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock srams \
            [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# --------------------------------------------------------------------------
#  SRAM clock advance
# --------------------------------------------------------------------------

# Advance is the mean arrival at the flops that capture A_DOUT, less the
# arrival at the SRAM's own clock pin, so a positive figure means the SRAM
# is clocked first.
lappend lines ""
lappend lines [format "%-28s %8s %8s %8s %8s" sram flops sram_clk capture advance]
set advances {}
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set sram_arrival [arrival [get_pins $sram/A_CLK]]
    set values {}
    foreach out [get_pins $sram/A_DOUT*] {
        foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
            set flop [get_cells -of_objects $sink]
            if {[get_property [get_lib_cells -of_objects $flop] is_sequential] ne "1"} {
                error "clock_report: [get_full_name $out] drives [get_full_name $sink] ahead of its capture flop"
            }
            lappend values [arrival [get_pins [get_full_name $flop]/CLK]]
        }
    }
    if {[llength $values] == 0} {
        error "clock_report: no capture flops on $sram/A_DOUT"
    }
    lassign [stats $values] low mean high
    set advance [expr {$mean - $sram_arrival}]
    dict set advances $sram $advance
    lappend lines [format "%-28s %8d %8.3f %8.3f %8.3f" $sram [llength $values] $sram_arrival $mean $advance]
}

# --------------------------------------------------------------------------
#  Result
# --------------------------------------------------------------------------

set low_advance  [tcl::mathfunc::min {*}[dict values $advances]]
set high_advance [tcl::mathfunc::max {*}[dict values $advances]]
set figure [format "skew clk %.3f ns, reg_clk %.3f ns, SRAM advance %.3f to %.3f ns" \
    [dict get $skews clk] [dict get $skews reg_clk] $low_advance $high_advance]

set misses {}
if {[info exists ::env(ADVANCE_RANGE)] && $::env(ADVANCE_RANGE) ne ""} {
    lassign $::env(ADVANCE_RANGE) advance_min advance_max
    if {$mode ne "propagated"} {
        lappend misses "the advance cannot be judged on ideal clocks"
    }
    dict for {sram advance} $advances {
        if {$advance < $advance_min || $advance > $advance_max} {
            lappend misses [format "%s advance %.3f ns" $sram $advance]
        }
    }
    set judged "advance window $advance_min to $advance_max ns"
} else {
    set judged "no window judged"
}

set report [open $::env(REPORT_FILE) w]
foreach line $lines {
    puts $report $line
    puts $line
}
close $report

if {[llength $misses]} {
    puts "FAIL clock_report ($corner): $figure, outside the $judged: [join [lrange $misses 0 3] {; }]"
    exit 1
}
puts "PASS clock_report ($corner): $figure ($mode clocks, $judged)"
