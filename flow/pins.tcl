# ==========================================================================
#  pins.tcl : ports of snipefly by edge
# ==========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

set plan [::floorplan::derive]
lassign [dict get $plan spine] spine_lx spine_ux
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
set pin_pitch 4.32

# Ports of a bus, lowest bit first; scalars come back as given.
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}

# Places the ports in a row along one edge, from start in steps of pitch,
# alternating between two layers of the edge's direction.
proc place_row {ports edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set die_ux [::floorplan::um [$die xMax]]
    set die_uy [::floorplan::um [$die yMax]]
    set vertical_pitch   0.48
    set horizontal_pitch 0.42
    set layers [expr {$edge in {south north} ? {Metal2 Metal4} : {Metal3 Metal5}}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            south { set location [list [::floorplan::snap $along $vertical_pitch] 0] }
            north { set location [list [::floorplan::snap $along $vertical_pitch] $die_uy] }
            west  { set location [list 0 [::floorplan::snap $along $horizontal_pitch]] }
            east  { set location [list $die_ux [::floorplan::snap $along $horizontal_pitch]] }
        }
        place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] \
            -location $location -force_to_die_boundary
        incr index
    }
    return [expr {$start + $index * $pitch}]
}

# --------------------------------------------------------------------------
#  South edge: AFE stream, feed-through inputs, clock and reset
# --------------------------------------------------------------------------

set afe_south [concat [port_names afe_valid] [port_names afe_sop] \
    [port_names afe_data*] [port_names afe_ready]]
set ft_south [concat [port_names ft_in_data*] [port_names ft_in_valid]]
set ft_north [concat [port_names ft_out_data*] [port_names ft_out_valid]]

set afe_start [expr {$spine_lx + 60.0}]
place_row $afe_south south $afe_start $pin_pitch

set middle [expr {($spine_lx + $spine_ux) / 2.0}]
place_row {clk rst_n} south $middle [expr {4 * $pin_pitch}]

# The feed-through runs in a corridor along the east side of the spine,
# each bit straight from its south pin to its north pin.
set ft_start [expr {$spine_ux - 60.0 - [llength $ft_south] * $pin_pitch}]
place_row $ft_south south $ft_start $pin_pitch

# --------------------------------------------------------------------------
#  North edge: delta stream and feed-through outputs
# --------------------------------------------------------------------------

set dlt_north [concat [port_names dlt_valid] [port_names dlt_last] \
    [port_names dlt_data*] [port_names dlt_ready]]
place_row $dlt_north north $afe_start $pin_pitch
place_row $ft_north north $ft_start $pin_pitch

# --------------------------------------------------------------------------
#  West edge: register port, in the gap between the two bank pairs
# --------------------------------------------------------------------------

# The register read paths gather the coefficient, baseline and register
# windows in this gap, next to the mouths of the west pin channels.
set places [dict get $plan places]
lassign [dict get $plan macro] macro_w macro_h
set gap [dict get $plan gap]
set west_low [expr {[lindex [lsearch -exact -inline -index 0 $places {gen_coef[1].u_coef}] 4] + $macro_h}]

set port_west [concat [port_names reg_clk] [port_names reg_rst_n] [port_names rp_req] \
    [port_names rp_we] [port_names rp_addr*] [port_names rp_wdata*] \
    [port_names rp_ack] [port_names rp_irq] [port_names rp_rdata*]]
set west_pitch [expr {min($pin_pitch, ($gap - 40.0) / [llength $port_west])}]
place_row $port_west west [expr {$west_low + $gap / 2.0 - [llength $port_west] * $west_pitch / 2.0}] $west_pitch

# --------------------------------------------------------------------------
#  East edge: test ports, in the gap between the two bank pairs
# --------------------------------------------------------------------------

set east_low [expr {[lindex [lsearch -exact -inline -index 0 $places {gen_coef[5].u_coef}] 4] + $macro_h}]
set test_east [concat [port_names test_mode] [port_names scan_en] \
    [port_names scan_in*] [port_names scan_out*]]
place_row $test_east east [expr {$east_low + $gap / 2.0 - [llength $test_east] * $pin_pitch / 2.0}] $pin_pitch

# --------------------------------------------------------------------------
#  Check
# --------------------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
