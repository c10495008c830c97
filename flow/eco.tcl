# ==========================================================================
#  eco.tcl : timing and slew repair on the routed layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_DIR)/parasitics.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/eco.rpt

# --------------------------------------------------------------------------
#  Queries
# --------------------------------------------------------------------------

# Setup and hold slack over both corners, and the count of slew,
# capacitance and fanout violators.
proc eco_state {} {
    set limits 0
    foreach check {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text { report_check_types $check -violators }
        incr limits [regexp -all -line {VIOLATED} $text]
    }
    return [list [worst_slack -max] [worst_slack -min] $limits]
}

# Ports whose net meets logic with no buffer between: an input with a load,
# or an output with a driver, that is no buffer or delay cell. Antenna
# diodes do not count, and the clock ports are left out, since the tree's
# root buffer stands there.
proc unbuffered_ports {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in {clk reg_clk}} continue
        set side [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_antenna* $cell]} continue
            if {($side eq "driver") != [$iterm isOutputSignal]} continue
            if {![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Each net's pins with the place, orientation and cell of their instances,
# so that a net whose wiring no longer fits can be found after the edits.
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
#  Extracted timing
# --------------------------------------------------------------------------

extract_corners $::env(RESULTS_DIR)/eco_parasitics
lassign [eco_state] setup_before hold_before limits_before
set output [open $report w]
puts $output [format "before  setup %7.3f ns  hold %7.3f ns  limit violators %d" \
    $setup_before $hold_before $limits_before]

# --------------------------------------------------------------------------
#  Repair
# --------------------------------------------------------------------------

# Rerouted nets come out a little longer than their estimate, and this
# extraction reads about 50 ps better than sign-off's, so a round repairs
# with 100 ps in hand, and a round is repeated while the extracted layout
# still misses, three at most.
set state [list $setup_before $hold_before $limits_before]
for {set round 1} {$round <= 3} {incr round} {
    lassign $state setup hold limits
    set ports [unbuffered_ports $block]
    if {$setup >= 0 && $hold >= 0 && $limits == 0 && ![llength $ports]} break

    set before [net_shapes $block]
    remove_fillers
    global_route -start_incremental -allow_congestion

    repair_design
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
    repair_timing -hold -hold_margin 0.02 -match_cell_footprint

    # Repairs can take out the buffer between a port and its logic, which
    # sign-off requires, so each such port gets one back.
    foreach net [unbuffered_ports $block] {
        set name [$net getName]
        set label [string map {[ _ ] ""} $name]
        insert_buffer -net $name -buffer_cell sg13g2_buf_4 \
            -buffer_name port_buffer_$label -net_name port_net_$label
        puts $output "port $name buffered"
    }

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved lose their wires, so that the router
    # lays them anew.
    set after [net_shapes $block]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }

    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract_corners $::env(RESULTS_DIR)/eco_parasitics
    set state [eco_state]
    puts $output [format "round %d  setup %7.3f ns  hold %7.3f ns  limit violators %d  nets rewired %d" \
        $round {*}$state $touched]
}
if {$round == 1} {
    puts $output "nothing to repair"
}
close $output

# The ECO stands in the flow's place of metal fill, which this block does
# not use, so the final report reads its result.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
