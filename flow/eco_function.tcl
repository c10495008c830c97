# ==========================================================================
#  eco_function.tcl : functional ECO on a released routed layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_DIR)/parasitics.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set output [open $::env(REPORTS_DIR)/eco_function.rpt w]

source $::env(ECO_PATCH)
source $::env(DESIGN_DIR)/scan_cells.tcl

# --------------------------------------------------------------------------
#  Queries
# --------------------------------------------------------------------------

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc worst_ends {output} {
    with_output_to_variable text { report_checks -path_delay max -group_path_count 8 -format end }
    puts $output $text
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    puts $output $text
}

proc eco_state {} {
    set limits 0
    foreach check {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text { report_check_types $check -violators }
        incr limits [regexp -all -line {VIOLATED} $text]
    }
    return [list [worst_slack -max] [worst_slack -min] $limits]
}

# Each net's pins with the place and cell of their instances
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# --------------------------------------------------------------------------
#  Start state
# --------------------------------------------------------------------------

extract_corners $::env(RESULTS_DIR)/eco_start_parasitics
lassign [eco_state] setup hold limits
puts $output [format "start   setup %7.3f ns  hold %7.3f ns  limit violators %d" $setup $hold $limits]

set start_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_insts [$inst getName] 1
    }
}
set before [net_shapes $block]

# Start cells stay locked for the whole ECO: the legalizer and the router
# would otherwise shift some of them by a site.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

remove_fillers
global_route -start_incremental -allow_congestion

# --------------------------------------------------------------------------
#  Netlist edits
# --------------------------------------------------------------------------

foreach item $eco_nets {
    odb::dbNet_create $block [lindex $item 0]
}

# New registers are scan flops, as every register of the block is, and are
# stitched into the chains once placed.
set added {}
set new_flops {}
foreach item $eco_insts {
    lassign $item name master_name
    set twin [::scan::twin $master_name]
    if {$twin ne ""} {
        set master_name $twin
        lappend new_flops $name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}

foreach item $eco_connects {
    lassign $item inst_name pin net_name
    [find_iterm [find_inst $block $inst_name] $pin] connect [find_net $block $net_name]
}

foreach item $eco_rewired {
    lassign $item inst_name pin net_name
    set iterm [find_iterm [find_inst $block $inst_name] $pin]
    $iterm disconnect
    $iterm connect [find_net $block $net_name]
}

# Gates that the change leaves without loads
set removed 0
foreach item $eco_removed {
    set inst [find_inst $block [lindex $item 0]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# --------------------------------------------------------------------------
#  Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell goes to the mean of the cells that it meets: the drivers of
# its inputs and the loads of its outputs, not the other loads of its input
# nets, which can lie far apart. New cells that meet only new cells follow
# in later passes, and a few more passes straighten chains of new cells.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

# A mean that falls on a macro is moved off it, to the side whose point
# lies nearest to the cells that it meets, by their summed distance, and
# 15 um (four rows) clear of the macro's edge. Left on the macro, the
# legalizer takes each cell to the nearest edge, so that a chain of new
# cells zigzags across an SRAM, every link routed round its corner; and
# cells packed into the row along an SRAM's edge crowd the wires that turn
# round it there.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_clearance [expr {15 * [$block getDefUnits]}]

proc off_macros {x y points} {
    global macro_boxes macro_clearance
    foreach box $macro_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
        set best ""
        foreach side [list [list $x [expr {$y_low - $macro_clearance}]] \
                          [list $x [expr {$y_high + $macro_clearance}]] \
                          [list [expr {$x_low - $macro_clearance}] $y] \
                          [list [expr {$x_high + $macro_clearance}] $y]] {
            lassign $side side_x side_y
            set cost 0
            foreach point $points {
                lassign $point point_x point_y
                incr cost [expr {abs($point_x - $side_x) + abs($point_y - $side_y)}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $side_x $side_y]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

proc place_at_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set points {}
    foreach neighbour [neighbours $inst] {
        if {![dict exists $placed $neighbour]} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend points [list $x $y]
    }
    set count [llength $points]
    if {$count == 0} {
        return 0
    }
    $inst setLocation {*}[off_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}] $points]
    $inst setPlacementStatus PLACED
    return 1
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst 1
    }
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        if {[place_at_mean $inst $placed]} {
            dict set placed $inst 1
        } else {
            lappend later $inst
        }
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "ECO: [llength $waiting] new cells meet no placed cell"
}
for {set pass 0} {$pass < 5} {incr pass} {
    foreach inst $added {
        place_at_mean $inst $placed
    }
}

global_connect
detailed_placement

# --------------------------------------------------------------------------
#  Clock of the new registers
# --------------------------------------------------------------------------

# Each new register takes the nearest leaf of its own clock that is still
# under the library's fanout limit of 8, so that no leaf buffer is added.
proc leaf_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach item $eco_clock_members {
    lassign $item inst_name pin clock
    set inst [find_inst $block $inst_name]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf_name [dict get $eco_clock_groups $clock] {
        set leaf [find_net $block $leaf_name]
        set driver [leaf_driver $leaf]
        if {$driver eq "" || [leaf_loads $leaf] >= 8} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "ECO: no leaf of $clock has room for $inst_name"
    }
    set iterm [find_iterm $inst $pin]
    $iterm disconnect
    $iterm connect [lindex $best 1]
    puts $output [format "clock  %-44s %-40s %6.1f um" $inst_name [[lindex $best 1] getName] \
        [expr {[lindex $best 0] / 1000.0}]]
}

# --------------------------------------------------------------------------
#  Spare cells
# --------------------------------------------------------------------------

# Spare cells for later metal-only changes, placed once the ECO's own cells
# hold their sites
if {[info exists ::env(SPARES_TCL)] && $::env(SPARES_TCL) ne ""} {
    foreach inst $added {
        $inst setPlacementStatus LOCKED
    }
    source $::env(SPARES_TCL)
    global_connect
    detailed_placement
    foreach inst $added {
        $inst setPlacementStatus PLACED
    }
}

# --------------------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------------------

# Each new flop, the spare flops too, goes into the chain of the nearest clk
# flop of release 1.0, just ahead of it: it takes that flop's scan input
# and scan enable, and hands its own output on. Chain 7 runs on reg_clk and
# takes none.
set chain_of {}
set chain_order {}
set chain_header {}
set reading 0
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> chain domain]} {
        if {!$reading} {
            dict set chain_header $chain $domain
            continue
        }
    }
    if {[string match "flops *" $line]} {
        set reading 1
        continue
    }
    if {$reading && [regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict set chain_of $name $chain
        dict lappend chain_order $chain $name
    }
}
close $handle

set candidates {}
dict for {name chain} $chain_of {
    if {[dict get $chain_header $chain] ne "clk"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $inst $x $y $chain]
}

set stitch_flops $new_flops
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend stitch_flops [$inst getName]
    }
}

set stitched 0
foreach name $stitch_flops {
    set inst [find_inst $block $name]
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
    # A spare flop leaves its dont_touch tie net for the chain.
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

    # The new flop stands just ahead of the one it feeds.
    set order [dict get $chain_order $chain]
    set at [lsearch -exact $order [$next getName]]
    dict set chain_order $chain [linsert $order $at [$inst getName]]
    dict set chain_of [$inst getName] $chain
    incr stitched
}

set handle [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $handle [format "%-6s %-8s %7s %6s  %s" chain domain length added "first, last"]
dict for {chain domain} $chain_header {
    set order [dict get $chain_order $chain]
    set grown 0
    foreach name $order {
        if {[lsearch -exact $stitch_flops $name] >= 0} {
            incr grown
        }
    }
    puts $handle [format "%-6s %-8s %7d %6d  %s, %s" $chain $domain [llength $order] $grown \
        [lindex $order 0] [lindex $order end]]
}
puts $handle "flops [dict size $chain_of], of which $stitched stitched by the ECO\n"
dict for {chain order} $chain_order {
    set position 0
    foreach name $order {
        puts $handle "$chain $position $name"
        incr position
    }
}
close $handle
puts $output "scan   $stitched flops stitched into chains 0 to 6"

# --------------------------------------------------------------------------
#  Routing of the changed nets
# --------------------------------------------------------------------------

# Nets of the clock trees keep their routes.
proc clock_net {net} {
    if {[string match clknet_* [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The congestion markers of the last global route that found overflow stay
# in the database, and a later route without overflow writes them into its
# report again. They are therefore dropped ahead of each route, and a
# report then holds only the congestion of its own route.
proc end_route {block report} {
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report

    set gcells 0
    set crowded {}
    if {[$block findMarkerCategory "Global route"] ne "NULL" && [file exists $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
        set gcells [regexp -all -line {^violation type} $text]
        foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
            foreach word $names {
                if {![regexp {^net:(.+)$} $word -> name]} continue
                set net [$block findNet [string map {\\ ""} $name]]
                if {$net eq "NULL"} {
                    set net [$block findNet $name]
                }
                # A dont_touch net, such as a spare cell's tie, can't be
                # disconnected, and keeps its route.
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![clock_net $net]
                    && ![$net isDoNotTouch]} {
                    dict set crowded [$net getName] $net
                }
            }
        }
    }
    return [list $gcells $crowded]
}

# The incremental route moves only the nets whose pins changed, and ends
# with whatever overflow its few passes leave. Where edges stay over
# capacity, the signal nets that cross them, old ones too, are routed
# again together, so that the old ones can give way; a net is routed again
# only when its pins change, so one load of each is taken off in one
# session and given back in the next. Clock nets keep their routes.
set ::eco_routes 0
proc reroute_changed {block before output} {
    set after [net_shapes $block]
    set touched {}
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name 1
    }
    set report $::env(REPORTS_DIR)/eco_congestion_[incr ::eco_routes].rpt
    lassign [end_route $block $report] gcells crowded
    puts $output [format "route %d  changed nets %d  congested gcells %d" $::eco_routes [dict size $touched] $gcells]
    for {set pass 1} {$gcells > 0 && $pass <= 4} {incr pass} {
        file rename -force $report $report.$pass
        global_route -start_incremental -allow_congestion
        set parked {}
        dict for {name net} $crowded {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    lappend parked [list $iterm $net]
                    break
                }
            }
            dict set touched $name 1
        }
        global_route -end_incremental -allow_congestion
        global_route -start_incremental -allow_congestion
        foreach item $parked {
            lassign $item iterm net
            $iterm connect $net
        }
        lassign [end_route $block $report] gcells crowded
        puts $output [format "route %d  pass %d  nets routed again %d  congested gcells %d" \
            $::eco_routes $pass [llength $parked] $gcells]
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_function_drc.rpt -verbose 1
    return [dict size $touched]
}

set touched [reroute_changed $block $before $output]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners $::env(RESULTS_DIR)/eco_parasitics
set state [eco_state]
puts $output [format "patch   setup %7.3f ns  hold %7.3f ns  limit violators %d  nets rerouted %d" {*}$state $touched]
puts $output [format "cells added %d  removed %d" [llength $added] $removed]
worst_ends $output
orfs_write_db $::env(RESULTS_DIR)/6_0_patch.odb

# --------------------------------------------------------------------------
#  Timing repair
# --------------------------------------------------------------------------

# Repairs size the ECO's cells and buffer the nets that reach them. Start
# cells, and nets between start cells alone, are kept as they are, so that
# the start placement holds and paths of release 1.0 are left alone. The repair times the changed nets by
# their global route, which can read better than the extracted detailed
# wires, so a round that still misses is followed by one that aims 0.2 ns
# higher.
if {[info exists ::env(ECO_REPAIR_TCL)]} {
    source $::env(ECO_REPAIR_TCL)
}
set total_touched $touched
for {set round 1} {$round <= 3} {incr round} {
    lassign $state setup hold limits
    if {$setup >= 0 && $hold >= 0 && $limits == 0} break

    set before [net_shapes $block]
    remove_fillers
    global_route -start_incremental -allow_congestion
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        set start_only 1
        foreach iterm [$net getITerms] {
            if {![dict exists $start_insts [[$iterm getInst] getName]]} {
                set start_only 0
                break
            }
        }
        if {$start_only} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    repair_design
    repair_timing -setup -setup_margin [expr {0.2 * $round - 0.1}] -repair_tns 100
    repair_timing -hold -hold_margin 0.02
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }

    detailed_placement

    set touched [reroute_changed $block $before $output]
    incr total_touched $touched
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract_corners $::env(RESULTS_DIR)/eco_parasitics
    set state [eco_state]
    puts $output [format "round %d  setup %7.3f ns  hold %7.3f ns  limit violators %d  nets rerouted %d" \
        $round {*}$state $touched]
    worst_ends $output
}
close $output

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
