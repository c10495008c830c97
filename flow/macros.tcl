# ==========================================================================
#  macros.tcl : SRAM columns of snipefly
# ==========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

set plan [::floorplan::derive]
set halo [::floorplan::to_dbu $::floorplan::halo]

foreach place [dict get $plan places] {
    lassign $place wrapper kind orient x y column
    set inst [::floorplan::find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro: %-24s %-4s %s at (%.2f, %.2f), %s column" $wrapper $kind $orient $x $y $column]
}

set placed [llength [dict get $plan places]]
set found [llength [::floorplan::sram_instances]]
if {$placed != $found} {
    error "$found SRAM instances in the netlist, $placed places in the floorplan"
}
