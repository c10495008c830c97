# ==========================================================================
#  clock_report.tcl : insertion delay, skew, levels and SRAM clock advance
# ==========================================================================

set corner $::env(CORNER)
set mode   $::env(CLOCK_MODE)
set constraints [file rootname [file tail $::env(SDC_FILE)]]
set label  "$constraints, $corner"

proc fail {message} {
    global label
    puts "FAIL clock_report ($label): $message"
    exit 1
}

if {$mode ni {ideal propagated}} {
    fail "CLOCK_MODE must be ideal or propagated, not $mode"
}

# The propagated report times the tree on the extracted wires alone, so a
# missing file is a failure and never a fall-back to estimates.
set spef ""
if {[info exists ::env(SPEF_FILE)]} {
    set spef $::env(SPEF_FILE)
}
if {$mode eq "propagated" && ($spef eq "" || ![file isfile $spef])} {
    fail "no SPEF file '$spef' of the layout"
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

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set block [ord::get_db_block]

# Cells from a clock port down to each sink, counted over buffers,
# inverters and clock gates. Fills the dict levels with sink pin name to
# count, and returns the clock network's nets.
proc walk_clock {net depth} {
    global levels
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        if {![$inst isBlock]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set output [$pin getNet]
                }
            }
        }
        set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
        if {$output eq "" || ([$master isSequential] && !$gate)} {
            set name [string map {\\ ""} [$inst getName]]
            dict set levels $name/[[$iterm getMTerm] getName] $depth
        } else {
            lappend nets {*}[walk_clock $output [expr {$depth + 1}]]
        }
    }
    return $nets
}

set levels {}
set clock_nets {}
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    lappend clock_nets {*}[walk_clock [$bterm getNet] 0]
}

if {$mode eq "propagated"} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"

    # Every driver in the clock network must have its extracted wires.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "parasitic annotation report not understood"
    }
    set names [lmap net $clock_nets { string map {\\ ""} [$net getName] }]
    set missing 0
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Found* $pin]} continue
        # An open output, such as a spare gate's, has no net at all.
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net in {"" NULL}} continue
        if {[string map {\\ ""} [get_full_name $net]] in $names} {
            incr missing
        }
    }
    if {$missing} {
        fail "$missing clock-network drivers without parasitics in $spef"
    }
} else {
    set parasitics "none, ideal clocks"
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
        fail "no clock arrival at [get_full_name $pin]"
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

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
    fail "no $sram_master instances"
}

set lines {}
lappend lines "$constraints mode, corner $corner, $mode clocks, parasitics from $parasitics"
lappend lines "latest rising arrival in ns, levels are cells from the clock port"
lappend lines ""
lappend lines [format "%-8s %-10s %6s %8s %8s %8s %8s %7s %7s" \
    clock sinks count min mean max skew levels typical]
set results {}
foreach clock {clk reg_clk} {
    foreach kind {registers srams} {
        set values {}
        set depths {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set is_sram [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master}]
            if {$is_sram != ($kind eq "srams")} continue
            set name [string map {\\ ""} [get_full_name $pin]]
            if {![dict exists $levels $name]} {
                fail "$name is not reached from the $clock port"
            }
            lappend values [arrival $pin]
            lappend depths [dict get $levels $name]
        }
        if {[llength $values] == 0} {
            if {$kind eq "registers"} {
                fail "no registers on $clock"
            }
            continue
        }
        lassign [stats $values] low mean high
        set skew [expr {$high - $low}]
        dict set results $clock $kind [list $high $skew]
        lappend lines [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f %7d %7d" $clock $kind \
            [llength $values] $low $mean $high $skew \
            [tcl::mathfunc::max {*}$depths] [median $depths]]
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
                fail "[get_full_name $out] drives [get_full_name $sink] ahead of its capture flop"
            }
            lappend values [arrival [get_pins [get_full_name $flop]/CLK]]
        }
    }
    if {[llength $values] == 0} {
        fail "no capture flops on $sram/A_DOUT"
    }
    lassign [stats $values] low mean high
    set advance [expr {$mean - $sram_arrival}]
    dict set advances $sram $advance
    lappend lines [format "%-28s %8d %8.3f %8.3f %8.3f" $sram [llength $values] $sram_arrival $mean $advance]
}

set report [open $::env(REPORT_FILE) w]
foreach line $lines {
    puts $report $line
    puts $line
}
close $report

# --------------------------------------------------------------------------
#  Limits
# --------------------------------------------------------------------------

proc limit {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return ""
}

lassign [dict get $results clk registers] insertion skew
set low_advance  [tcl::mathfunc::min {*}[dict values $advances]]
set high_advance [tcl::mathfunc::max {*}[dict values $advances]]
set figure [format "clk insertion %.3f ns, skew %.3f ns, reg_clk skew %.3f ns, SRAM advance %.3f to %.3f ns" \
    $insertion $skew [lindex [dict get $results reg_clk registers] 1] $low_advance $high_advance]

set misses {}
set judged {}
if {[set ceiling [limit INSERTION_LIMIT]] ne ""} {
    if {$insertion > $ceiling} {
        lappend misses [format "clk insertion %.3f ns over %.3f" $insertion $ceiling]
    }
    lappend judged "insertion to $ceiling ns"
}
if {[set ceiling [limit SKEW_LIMIT]] ne ""} {
    if {$skew > $ceiling} {
        lappend misses [format "clk skew %.3f ns over %.3f" $skew $ceiling]
    }
    lappend judged "skew to $ceiling ns"
}
if {[set window [limit ADVANCE_RANGE]] ne ""} {
    lassign $window advance_min advance_max
    if {$mode ne "propagated"} {
        lappend misses "the advance cannot be judged on ideal clocks"
    }
    dict for {sram advance} $advances {
        if {$advance < $advance_min || $advance > $advance_max} {
            lappend misses [format "%s advance %.3f ns" $sram $advance]
        }
    }
    lappend judged "advance $advance_min to $advance_max ns"
}
if {![llength $judged]} {
    set judged [list "no limits judged"]
}

if {[llength $misses]} {
    puts "FAIL clock_report ($label): $figure; [join [lrange $misses 0 3] {; }]"
    exit 1
}
puts "PASS clock_report ($label): $figure ($mode clocks, [join $judged {, }])"
