# ==========================================================================
#  scan.tcl : swap every flip-flop for its scan twin
# ==========================================================================
#
# Runs after the floorplan and ahead of the power grid, because the flow's
# own scan_replace crashes on this kit once the grid is built. The chains
# are stitched by location after the first global placement.

source $::env(DESIGN_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

# --------------------------------------------------------------------------
#  Swap
# --------------------------------------------------------------------------

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set twin [::scan::twin [$master getName]]
    if {$twin eq ""} {
        set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
        if {[$master isSequential] && !$gate} { lappend left [$inst getName] }
        continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

if {[llength $left]} {
    error "sequential cells without a scan twin: [lrange $left 0 9]"
}
puts "Scan: $swapped flip-flops swapped for scan twins, enable on [$scan_enable getName]"

# Synchronizer pairs
# A buffer between a synchronizer's two stages shortens the time that the
# first stage has to settle, and the chain stitch needs the pair adjacent,
# so the net between them is kept as it is where SYNC_NETS_FIXED is set.
if {[info exists ::env(SYNC_NETS_FIXED)] && $::env(SYNC_NETS_FIXED)} {
    set fixed 0
    foreach inst [$block getInsts] {
        if {![string match *sync_stage1* [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            error "scan: synchronizer stage [$inst getName] has no output net"
        }
        $q_net setDoNotTouch 1
        incr fixed
    }
    puts "Scan: $fixed synchronizer nets kept from buffering"
}
