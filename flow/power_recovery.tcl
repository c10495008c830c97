# ==========================================================================
#  power_recovery.tcl : downsizing on paths with slack after routing
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_DIR)/parasitics.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/power_recovery.rpt

# Setup slack kept in hand at the slow corner (ns). The resizer judges the
# resized nets on its estimates, and a first trial with 0.15 ns in hand
# came out 0.145 ns worse once routed and extracted, so it keeps 0.3 ns,
# and a repair round follows wherever extraction still reads less than
# setup_floor. This extraction reads about 50 ps better than sign-off's.
set ::setup_margin 0.3
set ::setup_floor  0.1

# --------------------------------------------------------------------------
#  Queries
# --------------------------------------------------------------------------

proc recovery_state {} {
    set limits 0
    foreach check {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text { report_check_types $check -violators }
        incr limits [regexp -all -line {VIOLATED} $text]
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [worst_slack -max] [worst_slack -min] $limits [expr {$area / $dbu / $dbu}]]
}

# Each net's pins with the place, orientation and cell of their instances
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
#  Cells held as they are
# --------------------------------------------------------------------------

# The clock network keeps its balance, every port keeps the buffer that
# sign-off requires between it and the logic, and hold buffers stay.
set held 0
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} continue
    set clock 0
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock || [string match hold* $name]} {
        set_dont_touch $inst
        incr held
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        incr held
    }
}

# --------------------------------------------------------------------------
#  Recovery
# --------------------------------------------------------------------------

extract_corners $::env(RESULTS_DIR)/power_parasitics
set before [recovery_state]
set output [open $report w]
puts $output [format "before  setup %7.3f ns  hold %7.3f ns  limit violators %d  cell area %.0f um2" {*}$before]
puts $output "held    $held cells of the clock network, the ports and hold repair"

# Runs the given repair in an incremental route, places the changed cells
# with the others locked, and routes again, every signal net when full is
# 1 and else the nets whose pins changed or moved. Returns the count of
# nets whose pins changed or moved.
proc reroute_after {block repair full} {
    set shapes_before [net_shapes $block]
    remove_fillers
    global_route -start_incremental -allow_congestion
    uplevel #0 $repair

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

    set touched 0
    dict for {name pins} [net_shapes $block] {
        if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} continue
        incr touched
        if {!$full && [set wire [[$block findNet $name] getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion

    # An incremental route of the few thousand nets that the recovery
    # changes left edges over capacity, so after it every signal net is
    # routed again in full, globally and in detail, which takes seconds
    # here.
    if {$full} {
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[set wire [$net getWire]] ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -congestion_iterations 50 -verbose
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/power_route_drc.rpt -verbose 1
    for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/power_route_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract_corners $::env(RESULTS_DIR)/power_parasitics
    return $touched
}

set touched [reroute_after $block {
    repair_timing -recover_power 100 -setup_margin $::setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin 0.02 -match_cell_footprint
} 1]
set state [recovery_state]
puts $output [format "after   setup %7.3f ns  hold %7.3f ns  limit violators %d  cell area %.0f um2  nets rewired %d" \
    {*}$state $touched]

# Paths that the estimates misjudged get back what they need.
if {[lindex $state 0] < $::setup_floor} {
    set touched [reroute_after $block {
        repair_timing -setup -setup_margin $::setup_floor -repair_tns 100 -match_cell_footprint
        repair_timing -hold -hold_margin 0.02 -match_cell_footprint
    } 0]
    puts $output [format "repair  setup %7.3f ns  hold %7.3f ns  limit violators %d  cell area %.0f um2  nets rewired %d" \
        {*}[recovery_state] $touched]
}
close $output

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
