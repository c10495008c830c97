# ==========================================================================
#  clock_tree_1_3_1.tcl : release 1.3.1's spares, clk trunk, hubs and taps
# ==========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

namespace eval ::clock_tree {
    variable trunk_cell  sg13g2_buf_16
    variable hub_cell    sg13g2_buf_16
    variable tap_cell    sg13g2_buf_8
    variable gate_master sg13g2_slgcp_1

    # Longest wire that one trunk buffer drives, and the most sinks and
    # widest span that the tree builder gets under one tap (um, count).
    variable spacing   700.0
    variable tap_limit 64
    variable tap_span  200.0
    variable fanout    8
    variable strip_list {}

    # Longest plain wire from the centre hub to a clock gate (um), the most
    # gates and the most free heads that one centre hub drives, and the most
    # taps of one free head. The gated branches set the latest arrival, so
    # their centre hubs are lightly loaded, and the free branches, which
    # come earlier, share fewer hubs.
    variable gate_reach   600.0
    variable gate_centers 4
    variable free_centers 8
    variable free_group   40

    # Pads that bring an early tap up to the latest one. The balance runs on
    # placement estimates, which put three to four times the extracted wire
    # delay on the stages above the taps. The extracted arrival at a tap
    # input follows cell_scale times the estimated buffer delays above it
    # and gate_scale times the gate's, with the estimated wire delays left
    # out, while the taps and leaf cells extract within 1% of their
    # estimate. The scales come from a least-squares fit over the 582 taps
    # of a first layout of this tree (0.025 ns standard deviation, run
    # R36). The gate's scale, above 1, also carries the gated branches'
    # wires. A chain of n buf_1 pads extracts at pad_step per pad plus
    # pad_last for the last one, which drives the tap. An SRAM clock pin
    # can end up on a pad's output with a few hundred microns of wire, so
    # the pads of a tap that serves an SRAM are stronger.
    variable pad_cell      sg13g2_buf_1
    variable sram_pad_cell sg13g2_buf_8
    variable pad_step      0.095
    variable pad_last      0.046

    # The pads aim balance_aim below the latest tap. From the first layout
    # to the next, a tap's arrival above its pads drifts by 0.011 ns
    # (standard deviation), and by up to 0.09 ns where a long hub leg is
    # routed otherwise (run R36), so a padded tap then seldom becomes the
    # latest.
    variable balance_aim   0.08
    variable cell_scale    0.935
    variable gate_scale    1.048

    variable count 0
    variable taps {}
    variable tap_srams {}
}

# --------------------------------------------------------------------------
#  Queries
# --------------------------------------------------------------------------

proc ::clock_tree::location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [::floorplan::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [::floorplan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ::clock_tree::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc ::clock_tree::is_gate {iterm} {
    variable gate_master
    return [expr {[[[$iterm getInst] getMaster] getName] eq $gate_master}]
}

proc ::clock_tree::sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ::clock_tree::centroid {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc ::clock_tree::nearest_point {points x y} {
    set best ""
    set distance 1e30
    foreach point $points {
        set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $point
        }
    }
    return $best
}

# The point of the list nearest to x y, so that a buffer lands in rows
# that already hold sinks and not on a macro.
proc ::clock_tree::nearest {points x y} {
    return [lrange [nearest_point $points $x $y] 0 1]
}

# --------------------------------------------------------------------------
#  Buffers
# --------------------------------------------------------------------------

# Inserts a buffer at x y that drives the given load pins (odb iterms) and
# returns its input iterm.
proc ::clock_tree::drive {iterms cell name x y} {
    variable count
    set pins [lmap iterm $iterms { sta_pin $iterm }]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list $x $y] -buffer_name ${name}_[incr count] -net_name ${name}_$count]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    return [$inst findITerm A]
}

# The path that a clock wire takes from one point to another. A wire that
# leaves a strip runs along it to the spine first, so that no leg and no
# repeater lies over a macro.
proc ::clock_tree::route {from to} {
    variable spine
    lassign $from x y
    lassign $to load_x load_y
    set source [region $x $y]
    set target [region $load_x $load_y]
    if {$source eq $target && $source ne "spine"} {
        return [list $from [list $load_x $y] $to]
    }
    if {$source eq "spine"} {
        return [list $from [list $x $load_y] $to]
    }
    lassign $spine spine_lx spine_ux
    set edge [expr {[lindex $source 0] eq "west" ? $spine_lx + 10.0 : $spine_ux - 10.0}]
    return [list $from [list $edge $y] [list $edge $load_y] $to]
}

proc ::clock_tree::length {path} {
    set total 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $total
}

# The point at distance d along a path.
proc ::clock_tree::along {path d} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$d <= $leg && $leg > 0} {
            set t [expr {$d / $leg}]
            return [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
        }
        set d [expr {$d - $leg}]
    }
    return [lrange [lindex $path end] 0 1]
}

# Repeaters that a wire from one point to another needs.
proc ::clock_tree::stages {from to} {
    variable spacing
    set length [length [route $from $to]]
    return [expr {max(0, int(ceil($length / $spacing)) - 1)}]
}

# Drives load pins next to each other from x y through count repeaters
# spread evenly along their route, and returns the input of the first one.
proc ::clock_tree::repeat {iterms x y name count} {
    variable trunk_cell
    set path [route [list $x $y] [location [lindex $iterms 0]]]
    set length [length $path]
    for {set step $count} {$step > 0} {incr step -1} {
        lassign [along $path [expr {$step * $length / ($count + 1)}]] px py
        set iterms [list [drive $iterms $trunk_cell $name $px $py]]
    }
    return $iterms
}

# --------------------------------------------------------------------------
#  Regions
# --------------------------------------------------------------------------

# The rows between two macros of a column reach the rest of the core only
# through their mouth at the spine, so every tap stays in one such strip
# or in the spine. Returns a list of {side y_low y_high} strips.
proc ::clock_tree::strips {} {
    variable spine
    lassign $spine spine_lx spine_ux
    set core [[ord::get_db_block] getCoreArea]
    set found {}
    foreach side {west east} {
        set edges [list [::floorplan::um [$core yMin]]]
        set boxes {}
        foreach macro [::floorplan::sram_instances] {
            set box [$macro getBBox]
            set x [::floorplan::um [$box xMin]]
            if {($side eq "west") != ($x < $spine_lx)} continue
            lappend boxes [list [::floorplan::um [$box yMin]] [::floorplan::um [$box yMax]]]
        }
        foreach box [lsort -real -index 0 $boxes] {
            lappend edges {*}$box
        }
        lappend edges [::floorplan::um [$core yMax]]
        foreach {low high} $edges {
            if {$high > $low} {
                lappend found [list $side $low $high]
            }
        }
    }
    return $found
}

proc ::clock_tree::region {x y} {
    variable spine
    variable strip_list
    lassign $spine spine_lx spine_ux
    if {$x >= $spine_lx && $x <= $spine_ux} {
        return spine
    }
    set side [expr {$x < $spine_lx ? "west" : "east"}]
    foreach strip $strip_list {
        lassign $strip strip_side low high
        if {$strip_side eq $side && $y >= $low && $y <= $high} {
            return $strip
        }
    }
    return spine
}

# --------------------------------------------------------------------------
#  Hubs and taps
# --------------------------------------------------------------------------

proc ::clock_tree::span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Splits points {x y iterm} in two equal halves across the longer side of
# their bounding box, or across the given axis (0 for x, 1 for y).
proc ::clock_tree::halves {points {axis ""}} {
    if {$axis eq ""} {
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 0 : 1}]
    }
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# The longest route from the hub of points to one of them (um).
proc ::clock_tree::reach {points} {
    set hub [hub_place $points]
    return [tcl::mathfunc::max {*}[lmap point $points { length [route $hub [lrange $point 0 1]] }]]
}

# Halves points until each part has at most limit points and no more
# than width across.
proc ::clock_tree::split {points limit width} {
    if {[llength $points] <= 1 || ([llength $points] <= $limit && [span $points] <= $width)} {
        return [list $points]
    }
    set found {}
    foreach half [halves $points] {
        lappend found {*}[split $half $limit $width]
    }
    return $found
}

proc ::clock_tree::by_region {points} {
    set parts {}
    foreach point $points {
        dict lappend parts [region {*}[lrange $point 0 1]] $point
    }
    return [dict values $parts]
}

# A tap buffer at the centroid of its sinks, on a net for the tree builder.
proc ::clock_tree::tap {points name} {
    variable tap_cell
    variable taps
    lassign [nearest $points {*}[centroid $points]] x y
    set input [drive [lmap point $points { lindex $point 2 }] $tap_cell ${name}_tap $x $y]
    lappend taps [[[$input getInst] findITerm X] getNet]
    return $input
}

# Taps of at most tap_limit sinks, each within one strip or the spine.
# Returns their inputs.
proc ::clock_tree::taps_of {points name} {
    variable tap_limit
    variable tap_span
    set heads {}
    foreach region [by_region $points] {
        foreach part [split $region $tap_limit $tap_span] {
            lappend heads [tap $part $name]
        }
    }
    return $heads
}

# Splits points into count parts of equal size (count a power of two),
# each time across the axis that leaves the shorter routes below the two
# hubs, so that a part seldom reaches into two strips.
proc ::clock_tree::parts {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set best ""
    set cost 1e30
    foreach axis {0 1} {
        set split [halves $points $axis]
        set reach [expr {[reach [lindex $split 0]] + [reach [lindex $split 1]]}]
        if {$reach < $cost} {
            set cost $reach
            set best $split
        }
    }
    set found {}
    foreach half $best {
        lappend found {*}[parts $half [expr {$count / 2}]]
    }
    return $found
}

# The point from which the farthest of the points is nearest, the middle
# of their bounding box turned by 45 degrees.
proc ::clock_tree::middle {points} {
    set us [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
    set vs [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
    return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
}

# Where a hub over points goes: amid them if they lie in one region, else
# at the spine's edge next to their middle, where the routes to them part.
proc ::clock_tree::hub_place {points} {
    variable spine
    lassign [middle $points] x y
    set regions [lsort -unique [lmap point $points { region {*}[lrange $point 0 1] }]]
    if {[llength $regions] == 1} {
        return [nearest $points $x $y]
    }
    lassign $spine spine_lx spine_ux
    return [list [expr {min(max($x, $spine_lx + 20.0), $spine_ux - 20.0)}] $y]
}

# A hub at x y over heads {x y iterm}, with levels of hubs between it and
# the heads. Each level splits its heads into a power of two of parts,
# eight at most, so that the levels share the fanout. Returns the hub's
# input.
proc ::clock_tree::branch {heads levels name x y} {
    variable hub_cell
    if {$levels > 0} {
        set ways 1
        while {$ways < 8 && pow($ways, $levels + 1) < [llength $heads]} {
            set ways [expr {$ways * 2}]
        }
        set below {}
        foreach group [parts $heads $ways] {
            lassign [hub_place $group] hub_x hub_y
            lappend below [list $hub_x $hub_y [branch $group [expr {$levels - 1}] $name $hub_x $hub_y]]
        }
        set heads $below
    }
    set loads [lmap head $heads {
        repeat [list [lindex $head 2]] $x $y $name [stages [list $x $y] [lrange $head 0 1]]
    }]
    return [drive [concat {*}$loads] $hub_cell ${name}_hub $x $y]
}

# Where a gate goes: within gate_reach of the centre, up or down the spine
# or toward its taps, wherever the longest route from the gate to one of
# its taps is shortest.
proc ::clock_tree::gate_place {center taps} {
    variable gate_reach
    lassign $center x y
    set paths [list [route $center [hub_place $taps]] \
        [list $center [list $x [expr {$y + $gate_reach}]]] \
        [list $center [list $x [expr {$y - $gate_reach}]]]]
    set best $center
    set reach 1e30
    foreach path $paths {
        for {set step 0} {$step <= 4} {incr step} {
            set place [along $path [expr {min([length $path], $step * $gate_reach / 4.0)}]]
            set longest [tcl::mathfunc::max {*}[lmap tap $taps { length [route $place [lrange $tap 0 1]] }]]
            if {$longest < $reach} {
                set reach $longest
                set best $place
            }
        }
    }
    return $best
}

# --------------------------------------------------------------------------
#  Balance after the tree builder
# --------------------------------------------------------------------------

# Registers below a net, through the builder's buffers and inverters.
proc ::clock_tree::registers_below {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set output [$pin getNet]
            }
        }
        if {[$inst isBlock] || [[$inst getMaster] isSequential] || $output eq ""} {
            lappend found $iterm
        } else {
            lappend found {*}[registers_below $output]
        }
    }
    return $found
}

# Mean late arrival at up to 16 registers of a tap.
proc ::clock_tree::tap_latency {tap scene} {
    set registers [registers_below [[$tap findITerm X] getNet]]
    set step [expr {max(1, [llength $registers] / 16)}]
    set values {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend values [clock_arrival [sta_pin [lindex $registers $index]] $scene]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The tree builder leaves a tap of up to about 18 sinks without a tree, so
# such a tap drives its sinks through leaf buffers of its own, at most
# fanout sinks each.
proc ::clock_tree::split_leaves {} {
    variable tap_names
    variable tap_cell
    variable fanout
    set block [ord::get_db_block]
    set leaves 0
    foreach name $tap_names {
        set net [[[$block findInst $name] findITerm X] getNet]
        set sinks [loads $net]
        if {[llength $sinks] <= $fanout} continue
        set points [lmap iterm $sinks { concat [location $iterm] $iterm }]
        foreach group [split $points $fanout 1e9] {
            lassign [nearest $group {*}[centroid $group]] x y
            drive [lmap point $group { lindex $point 2 }] $tap_cell clk_leaf $x $y
            incr leaves
        }
    }
    puts "Clock tree: $leaves leaf buffers under taps that the builder left"
}

# Sum of the cell delays from the clock port down to the net of a pin,
# each scaled to its expected extracted value. A gate's estimate runs
# further over its extracted delay than a buffer's does.
proc ::clock_tree::cells_above {iterm scene} {
    variable cell_scale
    variable gate_scale
    variable gate_master
    set total 0.0
    while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set scale [expr {[[$inst getMaster] getName] eq $gate_master ? $gate_scale : $cell_scale}]
        set total [expr {$total + $scale * ([clock_arrival [sta_pin $driver] $scene] - [clock_arrival [sta_pin $input] $scene])}]
        set iterm $input
    }
    return $total
}

# Pads every tap that is expected to arrive ahead of the latest tap once
# extracted, SRAM clock pins on its input included, so that their advance
# over the capture flops stays as built. One round only, because the pads
# would be counted again at their estimate.
proc ::clock_tree::balance {scene} {
    variable tap_names
    variable tap_srams
    variable pad_cell
    variable sram_pad_cell
    variable balance_aim
    variable pad_step
    variable pad_last
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set expected {}
    set latencies {}
    foreach name $tap_names {
        set tap [$block findInst $name]
        set latency [tap_latency $tap $scene]
        set input [clock_arrival [sta_pin [$tap findITerm A]] $scene]
        set cells [cells_above [$tap findITerm A] $scene]
        dict set latencies $name $latency
        dict set expected $name [expr {$cells + $latency - $input}]
    }

    # A table of extracted arrivals from an earlier layout of this tree
    # replaces the estimates. It must name every tap, or the tree has
    # changed since and the table is stale. A tap's pad chain in that
    # layout also gives the speed of its own pads against their count,
    # since a chain's delay follows its place more than its length.
    set table [expr {[info exists ::env(CLOCK_BALANCE_TABLE)] ? $::env(CLOCK_BALANCE_TABLE) : ""}]
    set speeds {}
    if {$table ne ""} {
        set measured {}
        set handle [open $table]
        while {[gets $handle line] >= 0} {
            if {[string match #* $line]} continue
            lassign $line name pads head below chain
            dict set measured $name [expr {$head + $below}]
            if {$pads > 0} {
                dict set speeds $name [expr {$chain / ($pads * $pad_step + $pad_last)}]
            }
        }
        close $handle
        foreach name $tap_names {
            if {![dict exists $measured $name]} {
                error "clock balance: tap $name is not in $table, which is stale"
            }
        }
        if {[dict size $measured] != [llength $tap_names]} {
            error "clock balance: $table holds [dict size $measured] taps, the tree [llength $tap_names]"
        }
        set expected $measured
        puts "Clock balance: extracted arrivals from [file tail $table]"
    }
    set latest [tcl::mathfunc::max {*}[dict values $expected]]
    set pads 0
    dict for {name value} $expected {
        set speed [expr {[dict exists $speeds $name] ? [dict get $speeds $name] : 1.0}]
        set count [pad_count [expr {$latest - $balance_aim - $value}] $speed]
        if {$count == 0} continue
        set tap [$block findInst $name]
        set loads [list [$tap findITerm A]]
        set cell $pad_cell
        if {[dict exists $tap_srams $name]} {
            foreach sram [dict get $tap_srams $name] {
                lappend loads [[$block findInst $sram] findITerm A_CLK]
            }
            set cell $sram_pad_cell
        }
        lassign [location [$tap findITerm A]] x y
        for {set index 0} {$index < $count} {incr index} {
            set input [drive $loads $cell clk_pad $x $y]
            set loads [list $input]
            incr pads
        }
    }
    puts [format "Clock balance: taps %.3f to %.3f ns estimated, %.3f to %.3f ns expected, %d pads" \
        [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] \
        [tcl::mathfunc::min {*}[dict values $expected]] $latest $pads]
    estimate_parasitics -placement
}

# The number of pads whose chain comes nearest to a delay (ns), with the
# chain's delay scaled by speed
proc ::clock_tree::pad_count {delay speed} {
    variable pad_step
    variable pad_last
    set best 0
    set error [expr {abs($delay)}]
    for {set count 1} {$count <= 20} {incr count} {
        set miss [expr {abs($delay - $speed * ($count * $pad_step + $pad_last))}]
        if {$miss < $error} {
            set error $miss
            set best $count
        }
    }
    return $best
}

# --------------------------------------------------------------------------
#  Spare cells
# --------------------------------------------------------------------------

# The spare clusters go in ahead of the tree, so that their flops get taps
# and scan chains like any other register.
set ::env(SPARES_CLOCK) port
source $::env(DESIGN_DIR)/spares.tcl
source $::env(DESIGN_DIR)/spare_scan.tcl

# --------------------------------------------------------------------------
#  Sinks
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set plan  [::floorplan::derive]
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
set ::clock_tree::spine [dict get $plan spine]
set ::clock_tree::spine_x [expr {([lindex $::clock_tree::spine 0] + [lindex $::clock_tree::spine 1]) / 2.0}]
set ::clock_tree::strip_list [::clock_tree::strips]
set ::clock_tree::taps {}

set clock_net [[$block findBTerm clk] getNet]
set free {}
set gates {}
set srams {}
foreach iterm [::clock_tree::loads $clock_net] {
    if {[::clock_tree::is_gate $iterm]} {
        lappend gates $iterm
    } elseif {[[$iterm getInst] isBlock]} {
        lappend srams $iterm
    } else {
        lappend free [concat [::clock_tree::location $iterm] $iterm]
    }
}
set center_x $::clock_tree::spine_x
set center_y [expr {($core_ly + $core_uy) / 2.0}]

set gated {}
foreach gate $gates {
    set net [[[$gate getInst] findITerm GCLK] getNet]
    dict set gated $gate [lmap iterm [::clock_tree::loads $net] { concat [::clock_tree::location $iterm] $iterm }]
}

# --------------------------------------------------------------------------
#  Gated branches
# --------------------------------------------------------------------------

# The centre hub drives every gate over one plain wire of up to gate_reach
# toward its sinks, and the gate drives one hub beside it with one level of
# hubs below. A free branch has two levels below its first hub instead, and
# the gate is as slow as one such hub with its wires.
set heads {}
dict for {gate points} $gated {
    set inst [$gate getInst]
    set taps [lmap tap [::clock_tree::taps_of $points clk_gated] { concat [::clock_tree::location $tap] $tap }]
    lassign [::clock_tree::gate_place [list $center_x $center_y] $taps] x y
    $inst setLocation [::floorplan::to_dbu $x] [::floorplan::to_dbu $y]
    ::clock_tree::branch $taps 1 clk_gated {*}[::clock_tree::location $gate]
    lappend heads $gate
    puts [format "Clock tree: gate %s at %.0f %.0f drives %d sinks through %d taps" \
        [$inst getName] $x $y [llength $points] [llength $taps]]
}

# --------------------------------------------------------------------------
#  Free sinks
# --------------------------------------------------------------------------

# The free taps of each column and of the spine are split into groups of
# at most free_group taps. Each group is a head of its own, a hub placed as
# a gate would be, with one level of hubs below, so that no free register
# lies more hubs below the centre than a gated one.
set taps [lmap tap [::clock_tree::taps_of $free clk_free] { concat [::clock_tree::location $tap] $tap }]
set sides {}
foreach tap $taps {
    dict lappend sides [lindex [::clock_tree::region {*}[lrange $tap 0 1]] 0] $tap
}
set free_heads 0
dict for {side side_taps} $sides {
    set count 1
    while {[llength $side_taps] > $count * $::clock_tree::free_group} {
        set count [expr {$count * 2}]
    }
    foreach group [::clock_tree::parts $side_taps $count] {
        lassign [::clock_tree::gate_place [list $center_x $center_y] $group] x y
        lappend heads [::clock_tree::branch $group 1 clk_free $x $y]
        incr free_heads
    }
}
puts "Clock tree: $free_heads free heads"
puts [format "Clock tree: %d free sinks through %d taps, %d taps in all" \
    [llength $free] [llength $taps] [llength $::clock_tree::taps]]

# --------------------------------------------------------------------------
#  SRAM clock pins
# --------------------------------------------------------------------------

# Each SRAM clock pin joins the input of the tap that holds most of its
# capture flops, one tap and the builder's levels ahead of them.
# sram_clocks.tcl moves it further up after the tree is built.
foreach iterm $srams {
    set votes {}
    foreach pin [[$iterm getInst] getITerms] {
        if {![string match {A_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach sink [[$pin getNet] getITerms] {
            if {[[$sink getMTerm] getName] ne "D"} continue
            set tap_net [[[$sink getInst] findITerm CLK] getNet]
            dict incr votes [$tap_net getName]
        }
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set tap_inst [[[$block findNet $best] getFirstOutput] getInst]
    $iterm disconnect
    $iterm connect [[$tap_inst findITerm A] getNet]
    dict lappend ::clock_tree::tap_srams [$tap_inst getName] [[$iterm getInst] getName]
}

# --------------------------------------------------------------------------
#  Trunk up the spine
# --------------------------------------------------------------------------

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [::floorplan::um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {$core_ly + 2.0}]

# Hubs side by side share the branches at the centre, the gates in groups
# of gate_centers and the free heads in groups of free_centers, in the
# order of the heads' directions from the centre so that a hub's wires
# leave it on one side.
set heads [lsort -real -index 0 [lmap head $heads {
    lassign [::clock_tree::location $head] x y
    list [expr {atan2($y - $center_y, $x - $center_x)}] $head
}]]
set heads [lmap head $heads { lindex $head 1 }]
set gated_heads [lmap head $heads { if {[::clock_tree::is_gate $head]} { set head } else continue }]
set free_heads [lmap head $heads { if {![::clock_tree::is_gate $head]} { set head } else continue }]
set centers {}
set count 0
foreach {group limit} [list $gated_heads $::clock_tree::gate_centers $free_heads $::clock_tree::free_centers] {
    set hubs [expr {int(ceil([llength $group] / double($limit)))}]
    for {set index 0} {$index < $hubs} {incr index} {
        set first [expr {$index * [llength $group] / $hubs}]
        set last  [expr {($index + 1) * [llength $group] / $hubs - 1}]
        lappend centers [::clock_tree::drive [lrange $group $first $last] $::clock_tree::trunk_cell clk_center \
            $center_x $center_y]
        incr count
    }
}
puts "Clock tree: [llength $heads] heads under $count centre hubs"

# Past the fanout limit, repair would buffer the trunk's last net with the
# smallest buffer.
if {$count > $::clock_tree::fanout} {
    error "clock tree: $count centre hubs on one trunk buffer, over the fanout limit of $::clock_tree::fanout"
}
set count [::clock_tree::stages [list $port_x $port_y] [list $center_x $center_y]]
set spine [::clock_tree::repeat $centers $port_x $port_y clk_trunk $count]
::clock_tree::drive $spine $::clock_tree::trunk_cell clk_root $port_x $port_y

# Trunk, hub and repeater wires route at double width and spacing, which
# halves their resistance and most of their coupling.
create_ndr -name clk_trunk -width {Metal3:Metal5 *2} -spacing {Metal3:Metal5 *2}
set wide 0
foreach net [$block getNets] {
    if {[regexp {^clk_(root|trunk|center|free|gated)_[0-9]+$|^clk_(free|gated)_hub_[0-9]+$} [$net getName]]} {
        assign_ndr -ndr clk_trunk -net [$net getName]
        incr wide
    }
}
puts "Clock tree: $wide trunk and hub nets at double width and spacing"

set ::clock_tree::tap_names [lmap net $::clock_tree::taps { [[$net getFirstOutput] getInst] getName }]
set tap_nets [lmap net $::clock_tree::taps { $net getName }]
lappend tap_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [concat [list -clk_nets $tap_nets] $::env(CTS_ARGS)]

# Options that only the layout tool's own tree builder takes come from the
# tool settings.
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $::env(CTS_TOOL_ARGS)]
}
puts "Clock tree: the builder takes [llength $tap_nets] nets"
