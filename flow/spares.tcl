# ==========================================================================
#  spares.tcl : spare cell clusters for metal-only changes
# ==========================================================================

source $::env(DESIGN_DIR)/geometry.tcl
namespace eval ::spares {}

# --------------------------------------------------------------------------
#  Helpers
# --------------------------------------------------------------------------

proc ::spares::um {value} {
    return [::floorplan::um $value]
}

proc ::spares::box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ::spares::inside {x y box margin} {
    lassign $box x_low y_low x_high y_high
    return [expr {$x > $x_low - $margin && $x < $x_high + $margin \
        && $y > $y_low - $margin && $y < $y_high + $margin}]
}

proc ::spares::plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# The unit of a cell, from the first level of its name. Cells that the
# flow added carry no unit.
proc ::spares::unit_of {name} {
    if {![regexp {^([^./]+)[./]} $name -> top]} {
        return ""
    }
    if {[regexp {^gen_group\[(\d+)\]$} $top -> group]} {
        return group_$group
    }
    if {[regexp {^gen_coef\[(\d+)\]$} $top -> bank]} {
        return coef_$bank
    }
    return [string range $top 2 end]
}

# The span of free rows above and below a point, along its own x, between
# the macros of a column. A vertical wire can run only inside it.
proc ::spares::free_span {x y} {
    namespace upvar ::spares macros macros core_ly core_ly core_uy core_uy
    set low $core_ly
    set high $core_uy
    foreach macro $macros {
        lassign [lindex $macro 1] x_low y_low x_high y_high
        if {$x < $x_low - $::floorplan::halo || $x > $x_high + $::floorplan::halo} continue
        if {$y >= $y_low && $y <= $y_high} {
            return [list $y $y]
        }
        if {$y_high < $y} {
            set low [expr {max($low, $y_high)}]
        } else {
            set high [expr {min($high, $y_low)}]
        }
    }
    return [list $low $high]
}

proc ::spares::bin_x {column} {
    namespace upvar ::spares core_lx core_lx bin bin
    return [expr {$core_lx + ($column + 0.5) * $bin}]
}

proc ::spares::bin_y {row} {
    namespace upvar ::spares core_ly core_ly bin bin
    return [expr {$core_ly + ($row + 0.5) * $bin}]
}

# Distance from a bin of logic to a cluster at x y, whose free span is lo
# to hi, or 1e9 where each way round runs across a macro.
proc ::spares::distance_to {key x y lo hi} {
    namespace upvar ::spares centre centre reach_span reach_span
    lassign $centre($key) own_x own_y
    lassign $reach_span($key) own_lo own_hi
    if {($y >= $own_lo && $y <= $own_hi) || ($own_y >= $lo && $own_y <= $hi)} {
        return [expr {abs($own_x - $x) + abs($own_y - $y)}]
    }
    return 1e9
}

proc ::spares::add_cluster {label column row} {
    namespace upvar ::spares clusters clusters near near span span
    set x [bin_x $column]
    set y [bin_y $row]
    lassign $span($column,$row) lo hi
    foreach key [array names near] {
        set distance [distance_to $key $x $y $lo $hi]
        if {$distance < $near($key)} {
            set near($key) $distance
        }
    }
    lappend clusters [list $label $x $y]
}

# The usable bin nearest a point
proc ::spares::nearest_usable {x y} {
    namespace upvar ::spares usable usable columns columns rows rows
    set best ""
    set best_distance 1e9
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {!$usable($column,$row)} continue
            set distance [expr {abs([bin_x $column] - $x) + abs([bin_y $row] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $column $row]
            }
        }
    }
    return $best
}

proc ::spares::median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The output pin on a net, or an empty string.
proc ::spares::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# True where the net reaches the clk port through buffers and an even
# number of inverters, with no clock gate on the way.
proc ::spares::free_clock {net} {
    set inversions 0
    for {set level 0} {$level < 40} {incr level} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk" && $inversions % 2 == 0}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_\d+$} $cell]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Distance to the nearest leaf with room
proc ::spares::leaf_distance {x y} {
    namespace upvar ::spares leaves leaves
    set best_distance 1e9
    dict for {name leaf} $leaves {
        lassign $leaf room points
        if {$room < 1} continue
        foreach point $points {
            set best_distance [expr {min($best_distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
    }
    return $best_distance
}

# The nearest leaf with room, taken by one more sink
proc ::spares::take_leaf {x y} {
    namespace upvar ::spares leaves leaves
    set best ""
    set best_distance 1e9
    dict for {name leaf} $leaves {
        lassign $leaf room points
        if {$room < 1} continue
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $name
            }
        }
    }
    dict set leaves $best [lreplace [dict get $leaves $best] 0 0 [expr {[lindex [dict get $leaves $best] 0] - 1}]]
    return [list $best $best_distance]
}

proc ::spares::place_at_centre {inst x y} {
    namespace upvar ::spares core_lx core_lx core_ly core_ly site_w site_w row_h row_h
    set width [um [[$inst getMaster] getWidth]]
    set column [expr {round(($x - $width / 2 - $core_lx) / $site_w)}]
    set row [expr {round(($y - $row_h / 2 - $core_ly) / $row_h)}]
    $inst setOrient R0
    $inst setLocation [::floorplan::to_dbu [expr {$core_lx + $column * $site_w}]] \
        [::floorplan::to_dbu [expr {$core_ly + $row * $row_h}]]
    $inst setPlacementStatus PLACED
}

proc ::spares::new_cell {name cell x y} {
    namespace upvar ::spares block block db db
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    place_at_centre $inst $x $y
    return $inst
}

# Each tie cell drives at most the fanout limit.
proc ::spares::tie_pins {prefix kind pins x y} {
    namespace upvar ::spares block block fanout_limit fanout_limit
    set cell [dict get {lo sg13g2_tielo hi sg13g2_tiehi} $kind]
    set output [dict get {lo L_LO hi L_HI} $kind]
    set ties {}
    set nets {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout_limit} {
        set index [expr {[llength $ties] + 1}]
        set tie [new_cell ${prefix}_tie${kind}_$index $cell $x $y]
        set net [odb::dbNet_create $block ${prefix}_${kind}_$index]
        [$tie findITerm $output] connect $net
        foreach pin [lrange $pins $first [expr {$first + $fanout_limit - 1}]] {
            $pin connect $net
        }
        lappend ties $tie
        lappend nets $net
    }
    return [list $ties $nets]
}

# --------------------------------------------------------------------------
#  Clusters
# --------------------------------------------------------------------------

# The work runs in a proc, so that none of its variables overwrites one of
# the ECO stage that sources this file.
proc ::spares::run {} {
    foreach name {block db macros core_lx core_ly core_uy site_w row_h bin fanout_limit
                  centre reach_span span usable columns rows near clusters leaves} {
        variable $name
    }

    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set plan   [::floorplan::derive]
    lassign [dict get $plan core]  core_lx core_ly core_ux core_uy
    lassign [dict get $plan spine] spine_lx spine_ux
    set site_w [dict get $plan site_w]
    set row_h  [dict get $plan row_h]

    # Every logic cell must lie within reach (um, Manhattan) of a cluster
    # centre. Clusters are planned to a shorter radius, because the cells of a
    # cluster spread round its centre and the plan works on 20 um bins.
    set reach        300.0
    set aim          260.0
    set bin          20.0
    set fanout_limit 8
    set max_leaf     200.0

    # One cluster
    set recipe {
        sg13g2_inv_1      inv    2
        sg13g2_nand2_1    nand2  2
        sg13g2_nor2_1     nor2   2
        sg13g2_and2_1     and2   1
        sg13g2_or2_1      or2    1
        sg13g2_mux2_1     mux2   1
        sg13g2_sdfrbpq_1  sdff   1
    }

    # Clusters at the units' own logic
    set unit_clusters {
        {group_0       {gen_group\[0\].u_group.*}}
        {group_1       {gen_group\[1\].u_group.*}}
        {group_2       {gen_group\[2\].u_group.*}}
        {group_3       {gen_group\[3\].u_group.*}}
        {reg_port      {u_reg_port.*}}
        {regs          {u_regs.*}}
        {sequencer     {u_sequencer.*}}
    }

    # ----------------------------------------------------------------------
    #  Layout queries
    # ----------------------------------------------------------------------

    set macros {}
    foreach inst [::floorplan::sram_instances] {
        set box [box_um [$inst getBBox]]
        lappend macros [list [$inst getName] $box]
    }
    set fences {}
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            lappend fences [box_um $boundary]
        }
    }

    # ----------------------------------------------------------------------
    #  Logic by bin
    # ----------------------------------------------------------------------

    set columns [expr {int(ceil(($core_ux - $core_lx) / $bin))}]
    set rows    [expr {int(ceil(($core_uy - $core_ly) / $bin))}]

    array set count {}
    array set used  {}
    array set sum   {}
    array set units {}
    set unit_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        lassign [box_um [$inst getBBox]] x_low y_low x_high y_high
        set x [expr {($x_low + $x_high) / 2}]
        set y [expr {($y_low + $y_high) / 2}]
        set column [expr {int(($x - $core_lx) / $bin)}]
        set row    [expr {int(($y - $core_ly) / $bin)}]
        set key $column,$row
        if {![info exists count($key)]} {
            set count($key) 0
            set used($key) 0.0
            set sum($key) {0.0 0.0}
        }
        incr count($key)
        lassign $sum($key) sum_x sum_y
        set sum($key) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        set used($key) [expr {$used($key) + ($x_high - $x_low) * ($y_high - $y_low)}]
        set name [plain_name $inst]
        set unit [unit_of $name]
        if {$unit ne ""} {
            dict incr units($key) $unit
        }
        foreach entry $unit_clusters {
            lassign $entry label pattern
            if {[string match $pattern $name]} {
                dict lappend unit_cells $label [list $x $y]
            }
        }
    }

    # Ahead of the clock tree, the buffers that tree building and repair
    # add later are not placed yet, and they can land in rows that hold no
    # logic now, next to the pins or along long nets. So every free point
    # of a 100 um grid off the macros, with the core's edges, counts as
    # logic too.
    if {[info exists ::env(SPARES_CLOCK)] && $::env(SPARES_CLOCK) eq "port"} {
        set grid_x {}
        set grid_y {}
        for {set x [expr {$core_lx + 10.0}]} {$x < $core_ux - 10.0} {set x [expr {$x + 100.0}]} {
            lappend grid_x $x
        }
        for {set y [expr {$core_ly + 10.0}]} {$y < $core_uy - 10.0} {set y [expr {$y + 100.0}]} {
            lappend grid_y $y
        }
        lappend grid_x [expr {$core_ux - 10.0}]
        lappend grid_y [expr {$core_uy - 10.0}]
        foreach x $grid_x {
            foreach y $grid_y {
                set clear 1
                foreach macro $macros {
                    if {[inside $x $y [lindex $macro 1] $::floorplan::halo]} {
                        set clear 0
                    }
                }
                set key [expr {int(($x - $core_lx) / $bin)}],[expr {int(($y - $core_ly) / $bin)}]
                if {$clear && ![info exists count($key)]} {
                    set count($key) 1
                    set used($key) 0.0
                    set sum($key) [list $x $y]
                }
            }
        }
    }

    # Each bin of logic is judged at the centroid of its cells.
    array set centre {}
    array set reach_span {}
    foreach key [array names count] {
        lassign $sum($key) sum_x sum_y
        set x [expr {$sum_x / $count($key)}]
        set y [expr {$sum_y / $count($key)}]
        set centre($key) [list $x $y]
        set reach_span($key) [free_span $x $y]
    }

    # ----------------------------------------------------------------------
    #  Usable cluster places
    # ----------------------------------------------------------------------

    # A centre needs free rows round it: off the macros and their keep-out, out
    # of every fence, and in a 60 um window that is at most 70% full. The
    # channel rows are usable, because an unused spare blocks no routing layer
    # above Metal1.
    set macro_margin [expr {$::floorplan::halo + 10.0}]
    set window_area  [expr {9 * $bin * $bin}]
    array set usable {}
    array set span   {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [bin_x $column]
        for {set row 0} {$row < $rows} {incr row} {
            set y [bin_y $row]
            set span($column,$row) [free_span $x $y]
            set ok [expr {$x > $core_lx + 10 && $x < $core_ux - 10 && $y > $core_ly + 10 && $y < $core_uy - 10}]
            foreach macro $macros {
                if {$ok && [inside $x $y [lindex $macro 1] $macro_margin]} {
                    set ok 0
                }
            }
            foreach fence $fences {
                if {$ok && [inside $x $y $fence 10.0]} {
                    set ok 0
                }
            }
            if {$ok} {
                set full 0.0
                for {set i -1} {$i <= 1} {incr i} {
                    for {set j -1} {$j <= 1} {incr j} {
                        set key [expr {$column + $i}],[expr {$row + $j}]
                        if {[info exists used($key)]} {
                            set full [expr {$full + $used($key)}]
                        }
                    }
                }
                set ok [expr {$full <= 0.7 * $window_area}]
            }
            set usable($column,$row) $ok
        }
    }

    # ----------------------------------------------------------------------
    #  Cluster plan
    # ----------------------------------------------------------------------

    # Distance from each bin of logic to its nearest cluster that a wire can
    # reach without running north or south across a macro.
    array set near {}
    foreach key [array names count] {
        set near($key) 1e9
    }
    set clusters {}

    foreach entry $unit_clusters {
        set label [lindex $entry 0]
        if {![dict exists $unit_cells $label]} {
            error "no cell of $label found"
        }
        set points [dict get $unit_cells $label]
        set x [median [lmap point $points {lindex $point 0}]]
        set y [median [lmap point $points {lindex $point 1}]]
        add_cluster $label {*}[nearest_usable $x $y]
    }

    # A column of clusters down the middle of the spine, where a unit cluster
    # is not already close.
    set spine_x [expr {($spine_lx + $spine_ux) / 2}]
    set steps [expr {int(ceil(($core_uy - $core_ly) / $reach))}]
    for {set step 0} {$step < $steps} {incr step} {
        set y [expr {$core_ly + ($step + 0.5) * ($core_uy - $core_ly) / $steps}]
        set taken 0
        foreach cluster $clusters {
            lassign $cluster label x_other y_other
            if {abs($x_other - $spine_x) + abs($y_other - $y) < $reach / 2} {
                set taken 1
            }
        }
        if {!$taken} {
            add_cluster spine {*}[nearest_usable $spine_x $y]
        }
    }

    # Then, while any logic is out of reach, a cluster goes near the farthest
    # of it, at the usable place that brings the most cells within reach.
    set aim_bins [expr {int($aim / $bin)}]
    while {1} {
        set worst ""
        set worst_distance $aim
        foreach key [lsort -dictionary [array names near]] {
            if {$near($key) > $worst_distance} {
                set worst_distance $near($key)
                set worst $key
            }
        }
        if {$worst eq ""} break
        lassign [split $worst ,] worst_column worst_row
        lassign $centre($worst) worst_x worst_y
        set best ""
        set best_gain 0
        for {set i -$aim_bins} {$i <= $aim_bins} {incr i} {
            for {set j -$aim_bins} {$j <= $aim_bins} {incr j} {
                set column [expr {$worst_column + $i}]
                set row [expr {$worst_row + $j}]
                if {![info exists usable($column,$row)] || !$usable($column,$row)} continue
                set x [bin_x $column]
                set y [bin_y $row]
                lassign $span($column,$row) lo hi
                if {[distance_to $worst $x $y $lo $hi] > $aim} continue
                set gain 0
                for {set a -$aim_bins} {$a <= $aim_bins} {incr a} {
                    for {set b -$aim_bins} {$b <= $aim_bins} {incr b} {
                        set key [expr {$column + $a}],[expr {$row + $b}]
                        if {![info exists near($key)] || $near($key) <= $aim} continue
                        if {[distance_to $key $x $y $lo $hi] > $aim} continue
                        incr gain $count($key)
                    }
                }
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best [list $column $row]
                }
            }
        }
        if {$best eq ""} {
            error [format "no usable place within %.0f um of the logic at %.1f %.1f um" $aim $worst_x $worst_y]
        }
        add_cluster "" {*}$best
    }

    # A cluster of the spacing rule whose logic all stays within reach of
    # others is taken out again, the latest first.
    set fixed_count [llength [lsearch -all -not -exact [lmap cluster $clusters {lindex $cluster 0}] ""]]
    array set served {}
    set covers {}
    foreach cluster $clusters {
        lassign $cluster label x y
        set column [expr {int(($x - $core_lx) / $bin)}]
        set row [expr {int(($y - $core_ly) / $bin)}]
        lassign $span($column,$row) lo hi
        set keys {}
        foreach key [array names near] {
            if {[distance_to $key $x $y $lo $hi] <= $aim} {
                lappend keys $key
                incr served($key)
            }
        }
        lappend covers $keys
    }
    for {set index [expr {[llength $clusters] - 1}]} {$index >= $fixed_count} {incr index -1} {
        set needed 0
        foreach key [lindex $covers $index] {
            if {$served($key) < 2} {
                set needed 1
                break
            }
        }
        if {$needed} continue
        foreach key [lindex $covers $index] {
            incr served($key) -1
        }
        set clusters [lreplace $clusters $index $index]
    }

    # Clusters that the spacing rule added take the unit that holds most of the
    # named logic within 100 um.
    set clusters [lmap cluster $clusters {
        lassign $cluster label x y
        if {$label eq ""} {
            set tally {}
            foreach key [array names units] {
                lassign [split $key ,] column row
                if {abs([bin_x $column] - $x) + abs([bin_y $row] - $y) > 100} continue
                dict for {unit cells} $units($key) {
                    dict incr tally $unit $cells
                }
            }
            set label other
            set most 0
            dict for {unit cells} $tally {
                if {$cells > $most} {
                    set most $cells
                    set label $unit
                }
            }
        }
        list $label $x $y
    }]

    # ----------------------------------------------------------------------
    #  Ungated clock leaves
    # ----------------------------------------------------------------------

    # Ahead of the clock tree (SPARES_CLOCK = port), the spare flops join
    # the clk port's net, and the tree builds their taps with the rest.
    set port_clock ""
    if {[info exists ::env(SPARES_CLOCK)] && $::env(SPARES_CLOCK) eq "port"} {
        set port_clock [[$block findBTerm clk] getNet]
    }

    # Each free leaf with its pin places and the sinks it can still take
    set leaves {}
    foreach net [expr {$port_clock eq "" ? [$block getNets] : {}}] {
        set name [$net getName]
        if {![string match clknet_leaf_*_clk* $name] || ![free_clock $net]} continue
        set points {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list [um $x] [um $y]]
        }
        if {$sinks < $fanout_limit} {
            dict set leaves $name [list [expr {$fanout_limit - $sinks}] $points]
        }
    }
    if {$port_clock eq "" && ![dict size $leaves]} {
        error "no clk leaf net has room for a spare flop"
    }

    # ----------------------------------------------------------------------
    #  Cells and ties
    # ----------------------------------------------------------------------

    set report_file [expr {[info exists ::env(SPARES_REPORT)] ? $::env(SPARES_REPORT) : "$::env(REPORTS_DIR)/spares.rpt"}]
    set report [open $report_file w]
    puts $report [format "%-7s %8s %8s  %-12s %4s %6s %5s %5s %4s %5s %5s %6s %6s %8s  %s" \
        cluster x_um y_um unit inv nand2 nor2 and2 or2 mux2 sdff tiehi tielo leaf_um clock]

    set kept_cells {}
    set kept_nets  {}
    set flops      {}
    set leaves_used {}
    set farthest_leaf 0.0
    set index 0
    foreach cluster $clusters {
        lassign $cluster label x y
        incr index
        set prefix [format spare_c%02d $index]
        set low {}
        set high {}
        set clocks {}
        set made {}

        # A flop whose clock stub would run over max_leaf breaks the clock
        # slew limit (158 ps for 150 at 287 um), so such a cluster has none.
        set flop_room [expr {$port_clock ne "" || [leaf_distance $x $y] <= $max_leaf}]
        foreach {cell kind number} $recipe {
            if {$kind eq "sdff" && !$flop_room} continue
            for {set copy 1} {$copy <= $number} {incr copy} {
                set inst [new_cell ${prefix}_${kind}_$copy $cell $x $y]
                dict incr made $kind
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch -- [[$iterm getMTerm] getName] {
                        CLK     { lappend clocks $iterm }
                        RESET_B { lappend high $iterm }
                        default { lappend low $iterm }
                    }
                }
                if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    lappend flops $inst
                } else {
                    lappend kept_cells $inst
                }
            }
        }

        lassign [tie_pins $prefix lo $low $x $y] ties nets
        dict set made tielo [llength $ties]
        lappend kept_cells {*}$ties
        lappend kept_nets {*}$nets
        lassign [tie_pins $prefix hi $high $x $y] ties nets
        dict set made tiehi [llength $ties]
        lappend kept_cells {*}$ties
        lappend kept_nets {*}$nets

        # Spare flops take the nearest free leaf of the clk tree.
        set names {}
        set leaf_distance 0.0
        foreach iterm $clocks {
            if {$port_clock ne ""} {
                $iterm connect $port_clock
                set names [list [$port_clock getName]]
                continue
            }
            lassign [take_leaf $x $y] leaf distance
            $iterm connect [$block findNet $leaf]
            set leaf_distance [expr {max($leaf_distance, $distance)}]
            set farthest_leaf [expr {max($farthest_leaf, $distance)}]
            if {$leaf ni $names} {
                lappend names $leaf
            }
            if {$leaf ni $leaves_used} {
                lappend leaves_used $leaf
            }
        }
        set counts [lmap kind {inv nand2 nor2 and2 or2 mux2 sdff tiehi tielo} {
            expr {[dict exists $made $kind] ? [dict get $made $kind] : 0}
        }]
        puts $report [format "%-7s %8.1f %8.1f  %-12s %4d %6d %5d %5d %4d %5d %5d %6d %6d %8.0f  %s" \
            [string range $prefix 6 end] $x $y $label {*}$counts $leaf_distance [join $names ,]]
    }

    # ----------------------------------------------------------------------
    #  Optimizer and supplies
    # ----------------------------------------------------------------------

    # The flops stay free, because the tree builder and repair stop at a
    # dont_touch register.
    set_dont_touch [get_cells [lmap inst $kept_cells {$inst getName}]]
    set_dont_touch [get_nets [lmap net $kept_nets {$net getName}]]
    global_connect

    set total [expr {[llength $kept_cells] + [llength $flops]}]
    puts $report ""
    puts $report [format "clusters %d  cells %d  flops %d  leaves %d  farthest leaf pin %.0f um" \
        [llength $clusters] $total [llength $flops] [llength $leaves_used] $farthest_leaf]
    puts $report "leaves [join [lsort -dictionary $leaves_used] { }]"
    close $report
    puts [format "Spares: %d clusters, %d cells, %d flops on %d clk leaves" \
        [llength $clusters] $total [llength $flops] [llength $leaves_used]]
}

::spares::run
