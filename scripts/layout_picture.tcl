# ==========================================================================
#  layout_picture.tcl : full-die placement picture with named macros
# ==========================================================================

set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : ""}]
if {[llength $layers] > 2} {
    puts "FAIL layout_picture: more than two routing layers asked for ($layers)"
    exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Signal wires of the named layers only. The viewer's own instance names
# are turned off, because it prints the DEF's escapes (gen_coef\[3\]), and
# the names are drawn afterwards instead.
set options {}
foreach hidden {{Instances/Physical/Fill cell} Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $hidden false]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $layers}]]
}
set scale [expr {$::env(IMAGE_WIDTH) / $die_w}]
save_image -area [list 0 0 $die_w $die_h] -resolution [expr {1.0 / $scale}] {*}$options $::env(IMAGE_FILE)

# --------------------------------------------------------------------------
#  Labels
# --------------------------------------------------------------------------

proc pixel_x {value} {
    return [format %.0f [expr {double($value) / $::dbu * $::scale}]]
}

proc pixel_y {value} {
    return [format %.0f [expr {($::die_h - double($value) / $::dbu) * $::scale}]]
}

set draw [open $::env(DRAW_FILE) w]
puts $draw "text-anchor middle font-size 22 fill white stroke none"
set macros 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set name [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
    puts $draw [format "text %s,%s '%s'" [pixel_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [expr {[pixel_y [expr {([$box yMin] + [$box yMax]) / 2}]] + 8}] $name]
    incr macros
}

puts $draw "font-size 14 fill #ffd84d"
set regions 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $draw [format "text %s,%s '%s'" [pixel_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [expr {[pixel_y [expr {([$box yMin] + [$box yMax]) / 2}]] + 5}] [$region getName]]
    }
    incr regions
}
close $draw

if {$macros == 0} {
    puts "FAIL layout_picture: no macro in [file tail $::env(DEF_FILE)]"
    exit 1
}
puts [format "Picture: %s, %d macros, %d regions, layers {%s}, %.3f pixels a micron" \
    [file tail $::env(DEF_FILE)] $macros $regions $layers $scale]
