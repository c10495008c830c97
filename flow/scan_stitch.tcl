# ==========================================================================
#  scan_stitch.tcl : scan chains stitched by placement
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set clock_ports  {clk reg_clk}
set core_chains  7
set port_chain   7
set first_stages {*sync_stage1* *req_low_stage1*}

# --------------------------------------------------------------------------
#  Clock domain trace
# --------------------------------------------------------------------------

namespace eval ::scan_stitch {
    variable domains {}
}

# The output pin on a net, or an empty string. The database's own driver
# field is not kept up to date by the placement steps.
proc ::scan_stitch::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input port that drives a net, through buffers and clock gates, or an
# empty string. A net behind an odd number of inverters is refused.
proc ::scan_stitch::domain {net} {
    variable domains
    set start $net
    set inversions 0
    set path {}
    while {1} {
        if {[dict exists $domains $net]} {
            lassign [dict get $domains $net] port parity
            incr inversions $parity
            break
        }
        dict set path $net $inversions
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm ne "" && [$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
            break
        }
        set driver [::scan_stitch::driver $net]
        if {$driver eq ""} {
            set port ""
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp_* $cell]} {
            set input [[$driver getInst] findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell]} {
            set input [[$driver getInst] findITerm A]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set input [[$driver getInst] findITerm A]
            incr inversions
        } else {
            set port ""
            break
        }
        set net [$input getNet]
        if {$net eq "NULL" || [dict exists $path $net]} {
            set port ""
            break
        }
    }
    dict for {name depth} $path {
        dict set domains $name [list $port [expr {($inversions - $depth) % 2}]]
    }
    if {$inversions % 2} {
        error "scan: [$start getName] is an inverted copy of $port"
    }
    return $port
}

# --------------------------------------------------------------------------
#  Scan flops
# --------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the design has no scan_en net"
}

set flops {}
set lost {}
set sce_joined 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed, so the chains cannot follow placement"
    }

    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [::scan_stitch::domain $clock_net]}]
    if {$domain ni $clock_ports} {
        lappend lost [$inst getName]
        continue
    }

    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
        incr sce_joined
    } elseif {[::scan_stitch::domain [$enable getNet]] ne "scan_en"} {
        error "scan: [$inst getName]/SCE is not driven from scan_en"
    }

    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [list $inst $domain $x $y]
}

if {[llength $lost]} {
    error "scan: [llength $lost] flops without a clock domain, first [lrange $lost 0 9]"
}

# --------------------------------------------------------------------------
#  Synchronizer pairs
# --------------------------------------------------------------------------

# A first stage is always followed in its chain by its own second stage, so
# that its output feeds one flop only and no chain can end on it.
set second_of {}
set followers {}
dict for {name record} $flops {
    set first 0
    foreach pattern $first_stages {
        if {[string match $pattern $name]} { set first 1 }
    }
    if {!$first} continue

    set second ""
    set q_net [[[lindex $record 0] findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        foreach iterm [$q_net getITerms] {
            set sink [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2* $sink]
                    && [dict exists $flops $sink]} {
                set second $sink
            }
        }
    }
    if {$second eq ""} {
        set sinks {}
        if {$q_net ne "NULL"} {
            foreach iterm [$q_net getITerms] {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        error "scan: synchronizer stage $name has no second stage among the scan flops, Q drives: $sinks"
    }
    if {[lindex [dict get $flops $second] 1] ne [lindex $record 1]} {
        error "scan: $name and $second are in different domains"
    }
    dict set second_of $name $second
    dict set followers $second 1
}

# --------------------------------------------------------------------------
#  Serpentine order
# --------------------------------------------------------------------------

# Stripes are about sqrt(3 A / N) high, which minimizes the mean hop of a
# serpentine through N scattered flops in area A.
set x_min inf
set x_max -inf
set y_min inf
set y_max -inf
dict for {name record} $flops {
    lassign $record inst domain x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
}
set flop_count [dict size $flops]
set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
set stripe [expr {max(1, int(sqrt(3.0 * $area / $flop_count)))}]

set units {clk {} reg_clk {}}
dict for {name record} $flops {
    if {[dict exists $followers $name]} continue
    lassign $record inst domain x y
    set row [expr {($y - $y_min) / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    set members [list $name]
    if {[dict exists $second_of $name]} {
        lappend members [dict get $second_of $name]
    }
    dict lappend units $domain [list $row $key $members]
}

# --------------------------------------------------------------------------
#  Chains
# --------------------------------------------------------------------------

proc ::scan_stitch::port_point {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_stitch::distance {flops name point} {
    lassign [dict get $flops $name] inst domain x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

set chains {}
set clk_units [lsort -integer -index 1 [dict get $units clk]]
set clk_units [lsort -integer -index 0 $clk_units]
set clk_total 0
foreach unit $clk_units {
    incr clk_total [llength [lindex $unit 2]]
}
set index 0
set assigned 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set target [expr {round(double($clk_total) * ($chain + 1) / $core_chains)}]
    set members {}
    while {$index < [llength $clk_units] && $assigned < $target} {
        set unit [lindex $clk_units $index]
        lappend members [lindex $unit 2]
        incr assigned [llength [lindex $unit 2]]
        incr index
    }
    dict set chains $chain [list clk $members]
}
set reg_units [lsort -integer -index 1 [dict get $units reg_clk]]
set reg_units [lsort -integer -index 0 $reg_units]
set members {}
foreach unit $reg_units {
    lappend members [lindex $unit 2]
}
dict set chains $port_chain [list reg_clk $members]

# Each chain starts at whichever end lies nearer its scan_in pin.
dict for {chain record} $chains {
    lassign $record domain members
    if {![llength $members]} {
        error "scan: chain $chain ($domain) has no flops"
    }
    set point [::scan_stitch::port_point $block "scan_in\[$chain\]"]
    set head [lindex $members 0 0]
    set tail [lindex $members end 0]
    if {[::scan_stitch::distance $flops $tail $point] < [::scan_stitch::distance $flops $head $point]} {
        set members [lreverse $members]
    }
    set members [concat {*}$members]
    foreach pattern $first_stages {
        if {[string match $pattern [lindex $members end]]} {
            error "scan: chain $chain ends on synchronizer stage [lindex $members end]"
        }
    }
    dict set chains $chain [list $domain $members]
}

# --------------------------------------------------------------------------
#  Scan outputs
# --------------------------------------------------------------------------

# The RTL drives scan_out low through tie cells. They are removed with any
# buffers between them and the port, which also undoes an earlier stitch.
set ties_removed 0
for {set chain 0} {$chain <= $port_chain} {incr chain} {
    set net [$block findNet "scan_out\[$chain\]"]
    if {$net eq "NULL"} {
        error "scan: no scan_out\[$chain\] net"
    }
    set driver [::scan_stitch::driver $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        set tie [regexp {^sg13g2_tie(lo|hi)$} $cell]
        if {!$tie && ![regexp {^sg13g2_buf_\d+$} $cell]} {
            if {[$driver getNet] eq $net} {
                error "scan: scan_out\[$chain\] is driven by $cell [$inst getName]"
            }
            break
        }
        $driver disconnect
        if {$tie} {
            odb::dbInst_destroy $inst
            incr ties_removed
            break
        }
        set upstream [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]]} break
        set driver [::scan_stitch::driver $upstream]
    }
    if {[::scan_stitch::driver $net] ne ""} {
        error "scan: scan_out\[$chain\] is still driven"
    }
}

# --------------------------------------------------------------------------
#  Stitch
# --------------------------------------------------------------------------

set buffer_master [$db findMaster sg13g2_buf_2]
set hops {}
set ports {}
dict for {chain record} $chains {
    lassign $record domain members
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
        error "scan: no scan_in\[$chain\] net"
    }
    set length_um 0.0
    set last_x ""
    foreach name $members {
        lassign [dict get $flops $name] inst domain x y
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        set fixed [$previous isDoNotTouch]
        if {$fixed} { $previous setDoNotTouch 0 }
        $data connect $previous
        if {$fixed} { $previous setDoNotTouch 1 }
        if {$last_x ne ""} {
            set length_um [expr {$length_um + double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
        }
        set last_x $x
        set last_y $y

        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_q"]
            $output connect $previous
        }
    }

    # A buffer isolates the last flop's functional load from the port wire.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [$block findNet "scan_out\[$chain\]"]
    dict set hops $chain $length_um

    set first_point [::scan_stitch::port_point $block "scan_in\[$chain\]"]
    set last_point  [::scan_stitch::port_point $block "scan_out\[$chain\]"]
    set port_um [expr {double([::scan_stitch::distance $flops [lindex $members 0] $first_point]
                       + [::scan_stitch::distance $flops [lindex $members end] $last_point]) / $dbu}]
    dict set ports $chain $port_um
}

# --------------------------------------------------------------------------
#  Summary
# --------------------------------------------------------------------------

if {[info exists ::env(SCAN_STITCH_REPORT)]} {
    set report_file $::env(SCAN_STITCH_REPORT)
} else {
    set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
set report [open $report_file w]
set lines {}
lappend lines [format "%-6s %-8s %7s %9s %8s  %s" chain domain length wire_um port_um "first, last"]
set stitched 0
dict for {chain record} $chains {
    lassign $record domain members
    incr stitched [llength $members]
    lappend lines [format "%-6d %-8s %7d %9.0f %8.0f  %s, %s" $chain $domain [llength $members] \
        [dict get $hops $chain] [dict get $ports $chain] [lindex $members 0] [lindex $members end]]
}
lappend lines "flops $stitched of $flop_count, stripe [format %.1f [expr {double($stripe) / $dbu}]] um,\
 synchronizer pairs [dict size $second_of], tie cells removed $ties_removed,\
 SCE pins joined to scan_en $sce_joined"
foreach line $lines {
    puts "Scan: $line"
    puts $report $line
}
puts $report ""
dict for {chain record} $chains {
    lassign $record domain members
    set position 0
    foreach name $members {
        puts $report "$chain $position $name"
        incr position
    }
}
close $report

if {$stitched != $flop_count} {
    error "scan: $stitched flops stitched of $flop_count"
}
