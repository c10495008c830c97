# ==========================================================================
#  geometry.tcl : macro columns, channels and spine of snipefly
# ==========================================================================
#
# Every floorplan step sources this file, so macros, pins, blockages and the
# grid all follow one derivation from the core that the floorplan made.

namespace eval ::floorplan {
    variable sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

    # Pin channel between a facing pair of coefficient banks, and the keep-out
    # of standard cells round every macro (um).
    variable channel 78.0
    variable halo    5.0

    # Feed-through stages sit within this distance of their edge (um).
    variable edge_reach 300.0

    # Column slots from south to north. Group g reads banks 2g and 2g+1:
    # the lower bank of a pair is mirrored so that its pins face up into
    # the channel, and the upper bank keeps its pins facing down into it.
    variable west_slots {
        {raw    MX  u_raw0}
        {coef   MX  gen_coef[0].u_coef}
        {coef   R0  gen_coef[1].u_coef}
        {coef   MX  gen_coef[2].u_coef}
        {coef   R0  gen_coef[3].u_coef}
        {base   R0  u_base}
    }
    variable east_slots {
        {raw    MX  u_raw1}
        {coef   MX  gen_coef[4].u_coef}
        {coef   R0  gen_coef[5].u_coef}
        {coef   MX  gen_coef[6].u_coef}
        {coef   R0  gen_coef[7].u_coef}
    }
}

# --------------------------------------------------------------------------
#  Units
# --------------------------------------------------------------------------

proc ::floorplan::dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc ::floorplan::um {value} {
    return [expr {double($value) / [dbu]}]
}

proc ::floorplan::to_dbu {value} {
    return [expr {round($value * [dbu])}]
}

# Rounds down to a multiple of step (um).
proc ::floorplan::snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# --------------------------------------------------------------------------
#  Queries
# --------------------------------------------------------------------------

proc ::floorplan::sram_instances {} {
    variable sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# The macro of a wrapper instance such as u_raw0, whatever separator the
# netlist uses between the wrapper and its u_macro.
proc ::floorplan::find_macro {wrapper} {
    foreach inst [sram_instances] {
        set name [string map {\\ ""} [$inst getName]]
        if {$name in [list $wrapper.u_macro $wrapper/u_macro]} {
            return $inst
        }
    }
    error "no $::floorplan::sram_master instance found under $wrapper"
}

proc ::floorplan::site {} {
    foreach row [[ord::get_db_block] getRows] {
        return [$row getSite]
    }
    error "the block has no rows"
}

# --------------------------------------------------------------------------
#  Derivation
# --------------------------------------------------------------------------

# Returns a dict: core box, macro size, spine, and for each slot its name,
# orientation and lower-left corner (um).
proc ::floorplan::derive {} {
    variable sram_master
    variable channel
    variable west_slots
    variable east_slots

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_lx [um [$core xMin]]
    set core_ly [um [$core yMin]]
    set core_ux [um [$core xMax]]
    set core_uy [um [$core yMax]]

    set master [[ord::get_db] findMaster $sram_master]
    set macro_w [um [$master getWidth]]
    set macro_h [um [$master getHeight]]

    set site [site]
    set site_w [um [$site getWidth]]
    set row_h  [um [$site getHeight]]

    # The three gaps of a column share what the six macros and the two pin
    # channels leave of the core height.
    set gap [expr {($core_uy - $core_ly - 6 * $macro_h - 2 * $channel) / 3.0}]
    if {$gap < 2 * $::floorplan::halo} {
        error "core height [expr {$core_uy - $core_ly}] um leaves no gap between the macro pairs"
    }
    set steps [list 0 $gap $channel $gap $channel $gap]

    set west_x $core_lx
    set east_x [expr {$core_ux - $macro_w}]

    set places {}
    foreach {column slots x} [list west $west_slots $west_x east $east_slots $east_x] {
        set y $core_ly
        foreach slot $slots step $steps {
            if {$slot eq ""} break
            set y [expr {$y + $step}]
            lassign $slot kind orient wrapper
            set y [expr {$core_ly + [snap [expr {$y - $core_ly}] $row_h]}]
            lappend places [list $wrapper $kind $orient $x $y $column]
            set y [expr {$y + $macro_h}]
        }
    }

    # The base bank sits flush with the north edge of the core.
    set base_y [expr {$core_ly + [snap [expr {$core_uy - $core_ly - $macro_h}] $row_h]}]
    set places [lmap place $places {
        if {[lindex $place 0] eq "u_base"} { lreplace $place 4 4 $base_y } else { set place }
    }]

    set spine_lx [expr {$west_x + $macro_w}]
    set spine_ux $east_x

    return [dict create \
        core       [list $core_lx $core_ly $core_ux $core_uy] \
        macro      [list $macro_w $macro_h] \
        spine      [list $spine_lx $spine_ux] \
        places     $places \
        gap        $gap \
        site_w     $site_w \
        row_h      $row_h]
}
