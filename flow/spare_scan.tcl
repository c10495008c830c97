# ==========================================================================
#  spare_scan.tcl : spare flops stitched into the scan chains
# ==========================================================================

# Each spare flop goes into the chain of the nearest clk flop, just ahead of
# it, as release 1.1's ECO stitched its spares: it takes that flop's scan
# input and scan enable and hands its own output on. The placement stage's
# chain report is read, and the full chains are written beside it.
namespace eval ::spare_scan {}

proc ::spare_scan::run {} {
    set block [ord::get_db_block]
    set placed_file $::env(SCAN_STITCH_REPORT)
    set report_file $::env(REPORTS_DIR)/scan_chains.rpt

    # Chains as stitched
    set chain_of {}
    set chain_order {}
    set chain_header {}
    set reading 0
    set handle [open $placed_file]
    while {[gets $handle line] >= 0} {
        if {[string match "flops *" $line]} {
            set reading 1
            continue
        }
        if {!$reading && [regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> chain domain]} {
            dict set chain_header $chain $domain
        }
        if {$reading && [regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
            dict set chain_of $name $chain
            dict lappend chain_order $chain $name
        }
    }
    close $handle
    if {[dict size $chain_of] == 0} {
        error "spare scan: no flops in $placed_file"
    }

    set candidates {}
    dict for {name chain} $chain_of {
        if {[dict get $chain_header $chain] ne "clk"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spare scan: no instance $name of chain $chain"
        }
        lassign [$inst getLocation] x y
        lappend candidates [list $inst $x $y $chain]
    }

    # Spares ahead of their nearest clk flop
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend spares $inst
        }
    }
    foreach inst $spares {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set best ""
        foreach candidate $candidates {
            lassign $candidate other other_x other_y chain
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other $chain]
            }
        }
        lassign $best distance next chain
        set scan_in [[$next findITerm SCD] getNet]
        set scan_enable [[$next findITerm SCE] getNet]
        set output_net [[$inst findITerm Q] getNet]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block ${name}_scan_out]
            [$inst findITerm Q] connect $output_net
        }

        # The tie nets are dont_touch, which bars a disconnect.
        foreach {pin net} [list SCD $scan_in SCE $scan_enable] {
            set iterm [$inst findITerm $pin]
            set tie [$iterm getNet]
            if {$tie ne "NULL" && [$tie isDoNotTouch]} {
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            } else {
                $iterm disconnect
            }
            $iterm connect $net
        }
        set iterm [$next findITerm SCD]
        $iterm disconnect
        $iterm connect $output_net

        set order [dict get $chain_order $chain]
        set at [lsearch -exact $order [$next getName]]
        dict set chain_order $chain [linsert $order $at $name]
        dict set chain_of $name $chain
    }

    # Report in the form of release 1.1's ECO stage
    set names [lmap inst $spares { $inst getName }]
    set handle [open $report_file w]
    puts $handle [format "%-6s %-8s %7s %6s  %s" chain domain length added "first, last"]
    dict for {chain domain} $chain_header {
        set order [dict get $chain_order $chain]
        set grown [llength [lmap name $order { if {$name in $names} { set name } else continue }]]
        puts $handle [format "%-6s %-8s %7d %6d  %s, %s" $chain $domain [llength $order] $grown \
            [lindex $order 0] [lindex $order end]]
    }
    puts $handle "flops [dict size $chain_of], of which [llength $spares] spare flops stitched ahead of the clock tree\n"
    dict for {chain order} $chain_order {
        set position 0
        foreach name $order {
            puts $handle "$chain $position $name"
            incr position
        }
    }
    close $handle
    puts "Spare scan: [llength $spares] spare flops stitched into the clk chains"
}

::spare_scan::run
