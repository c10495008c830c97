# ==========================================================================
#  sram_clocks.tcl : SRAM clock arrival against the capture flops
# ==========================================================================

# Late rising arrival of the clock at a pin in one scene, derates included.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk arrival at [get_full_name $pin] in scene $scene"
    }
    return $late
}

# The capture flops of a macro: those whose D pin an A_DOUT pin drives.
proc capture_clock_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] eq "D"} {
                lappend pins [get_pins [[$sink getInst] getName]/CLK]
            }
        }
    }
    return $pins
}

# A row for each macro: its clock pin's arrival, the mean of its capture
# flops' arrivals, and the advance, which is their difference (ns).
proc sram_clock_rows {scene} {
    set rows {}
    foreach macro [::floorplan::sram_instances] {
        set sram [clock_arrival [get_pins [$macro getName]/A_CLK] $scene]
        set arrivals [lmap pin [capture_clock_pins $macro] { clock_arrival $pin $scene }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list [$macro getName] $sram $mean [expr {$mean - $sram}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $rows
}

proc write_sram_clocks {file scene} {
    set output [open $file w]
    puts $output [format "%-28s %9s %9s %9s %9s %9s" macro A_CLK flops advance flop_min flop_max]
    foreach row [sram_clock_rows $scene] {
        puts $output [format "%-28s %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
    }
    close $output
}

# The net one clock-tree cell above a net, or an empty string at the root.
proc parent_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inputs {}
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        if {[llength $inputs] == 1} {
            return [lindex $inputs 0]
        }
    }
    return ""
}

# Moves each macro's clock pin up its own branch of the tree, one cell at a
# time, until it arrives at least low ahead of the mean of its capture
# flops. A step that overshoots high is kept only if it ends nearer the
# middle of the window than the step before it (ns).
proc advance_sram_clocks {scene low high} {
    set middle [expr {($low + $high) / 2.0}]
    foreach macro [::floorplan::sram_instances] {
        set pin [$macro findITerm A_CLK]
        set sta_pin [get_pins [$macro getName]/A_CLK]
        set flops [capture_clock_pins $macro]
        set previous ""
        while {1} {
            estimate_parasitics -placement
            set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { clock_arrival $flop $scene }]] / [llength $flops]}]
            set advance [expr {$mean - [clock_arrival $sta_pin $scene]}]
            if {$advance >= $low} break
            set parent [parent_clock_net [$pin getNet]]
            if {$parent eq ""} break
            set previous [list [$pin getNet] $advance]
            $pin disconnect
            $pin connect $parent
        }
        if {$advance > $high && $previous ne ""} {
            lassign $previous net before
            if {abs($before - $middle) < abs($advance - $middle)} {
                $pin disconnect
                $pin connect $net
                set advance $before
            }
        }
        puts [format "SRAM clock: %-28s on %-24s %.3f ns ahead of its capture flops" \
            [$macro getName] [[$pin getNet] getName] $advance]
    }
    estimate_parasitics -placement
}
