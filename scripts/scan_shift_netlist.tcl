# ==========================================================================
#  scan_shift_netlist.tcl : stitched netlist from a placed database
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(SCAN_OUT_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db  $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# --------------------------------------------------------------------------
#  Stitch and repair
# --------------------------------------------------------------------------

# A negative run hangs one flop on an undriven clock net first, which the
# stitch must refuse.
if {[info exists ::env(SCAN_CUT_CLOCK)]} {
    set block [ord::get_db_block]
    set victim [$block findInst $::env(SCAN_CUT_CLOCK)]
    if {$victim eq "NULL"} {
        error "no instance $::env(SCAN_CUT_CLOCK)"
    }
    set clock_pin [$victim findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [odb::dbNet_create $block cut_clock]
}

set ::env(SCAN_STITCH_REPORT) $out/scan_chains.rpt
source $::env(STITCH_TCL)

# The placement flow repairs right after the stitch, which also builds the
# scan_en tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# --------------------------------------------------------------------------
#  Views
# --------------------------------------------------------------------------

write_verilog $out/stitched.v
write_def     $out/stitched.def
