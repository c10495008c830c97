# ==========================================================================
#  spares_trial.tcl : spare clusters placed on the routed layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]

proc cell_area {block dbu} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    }
    return $area
}

# --------------------------------------------------------------------------
#  Layout before
# --------------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set area_before [cell_area $block $dbu]

# --------------------------------------------------------------------------
#  Spares
# --------------------------------------------------------------------------

source $::env(DESIGN_DIR)/spares.tcl

# Only the spares may move.
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# --------------------------------------------------------------------------
#  Layout after
# --------------------------------------------------------------------------

set moved 0
set spares 0
set kept 0
set open_inputs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spares
        incr kept [$inst isDoNotTouch]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                incr open_inputs
            }
        }
        continue
    }
    if {![dict exists $before $name]} {
        puts "Trial: new cell $name"
        incr moved
        continue
    }
    if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        puts "Trial: moved $name"
        incr moved
    }
}
set area_after [cell_area $block $dbu]
set output [open $::env(TRIAL_REPORT) w]
puts $output [format "spare cells          %d" $spares]
puts $output [format "spare dont_touch     %d" $kept]
puts $output [format "spare open inputs    %d" $open_inputs]
puts $output [format "existing cells moved %d" $moved]
puts $output [format "utilization before   %.3f%%" [expr {100 * $area_before / $core_area}]]
puts $output [format "utilization after    %.3f%%" [expr {100 * $area_after / $core_area}]]
puts $output [format "spare area           %.0f um2" [expr {$area_after - $area_before}]]
close $output

write_def $::env(TRIAL_DEF)
