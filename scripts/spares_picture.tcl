# ==========================================================================
#  spares_picture.tcl : layout picture with the spare clusters marked
# ==========================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# One pixel a micron, so that the marks drawn over the picture afterwards
# land on the cells.
set hidden {}
foreach name {{Instances/Physical/Fill cell} Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $name false]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list 0 0 $die_w $die_h] -resolution 1.0 {*}$hidden $::env(IMAGE_FILE)

# --------------------------------------------------------------------------
#  Marks
# --------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend cells $cluster [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set draw [open $::env(DRAW_FILE) w]
puts $draw "stroke-width 3"
dict for {cluster boxes} $cells {
    set sum_x 0.0
    set sum_y 0.0
    puts $draw "fill red stroke red"
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        puts $draw [format "rectangle %.0f %.0f %.0f %.0f" $x_low [expr {$die_h - $y_high}] $x_high [expr {$die_h - $y_low}]]
        set sum_x [expr {$sum_x + ($x_low + $x_high) / 2}]
        set sum_y [expr {$sum_y + ($y_low + $y_high) / 2}]
    }
    set x [expr {$sum_x / [llength $boxes]}]
    set y [expr {$die_h - $sum_y / [llength $boxes]}]
    puts $draw "fill none stroke yellow"
    puts $draw [format "circle %.0f %.0f %.0f %.0f" $x $y [expr {$x + 45}] $y]
    puts $draw "fill yellow stroke none font-size 34"
    puts $draw [format "text %.0f %.0f '%s'" [expr {$x + 50}] [expr {$y - 20}] $cluster]
}
close $draw
puts "Picture: [dict size $cells] clusters marked"
