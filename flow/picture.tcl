# ==========================================================================
#  picture.tcl : layout picture from a DEF
# ==========================================================================
#
# Environment: DEF_FILE, IMAGE_FILE, IMAGE_WIDTH, LAYERS, PLATFORM_DIR.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Wires and grid shapes hide the placement, so only the signal wires of the
# layers named in LAYERS are drawn, and filler cells are left out.
set options {}
foreach hidden {{Instances/Physical/Fill cell} Nets/Power Nets/Ground} {
    lappend options -display_option [list $hidden false]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $::env(LAYERS)}]]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
