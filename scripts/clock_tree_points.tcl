# ==========================================================================
#  clock_tree_points.tcl : clk tree cells and wires of a layout
# ==========================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_master sg13g2_slgcp_1
set out [open $::env(POINTS_FILE) w]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc centre {rect} {
    return [list [um [expr {([$rect xMin] + [$rect xMax]) / 2}]] [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc row {args} {
    puts $::out [join $args \t]
}

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------

row layout [file tail [file dirname $::env(DEF_FILE)]]/[file tail $::env(DEF_FILE)]
row die {*}[box [$block getDieArea]]
row core {*}[box [$block getCoreArea]]

set counts {pad 0 leaf 0 leaf_tree 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock]} {
        row macro [plain $name] {*}[box [$inst getBBox]]
    } elseif {[string match clk_pad_* $name]} {
        dict incr counts pad
    } elseif {[string match clk_leaf_* $name]} {
        dict incr counts leaf
    } elseif {[string match clkbuf_* $name]} {
        dict incr counts leaf_tree
    }
}
dict for {kind count} $counts {
    row count $kind $count
}

# --------------------------------------------------------------------------
#  Tree above the taps
# --------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc cell {inst} {
    lassign [centre [$inst getBBox]] x y
    row cell [plain [$inst getName]] [[$inst getMaster] getName] $x $y
}

# Walks a net down to the taps. Balance pads sit between a hub and its
# tap, so they are passed through and the tap is tied to the hub above.
proc walk {net driver} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[$inst isBlock]} {
            lassign [centre [$iterm getBBox]] x y
            row sram $driver [plain $name] $x $y
        } elseif {[string match clk_pad_* $name]} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                walk $below $driver
            }
        } elseif {[regexp {^clk_(free|gated)_tap_} $name]} {
            cell $inst
            row edge $driver [plain $name]
        } elseif {[regexp {^clk_(root|trunk|center|free|gated)_} $name]
                  || [[$inst getMaster] getName] eq $::gate_master} {
            cell $inst
            row edge $driver [plain $name]
            set below [output_net $inst]
            if {$below ne "NULL"} {
                walk $below [plain $name]
            }
        } else {
            row sink $driver [plain $name]
        }
    }
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    close $out
    puts "FAIL clock_tree_points: no clk port net"
    exit 1
}
row port clk {*}[centre [[lindex [$port getBPins] 0] getBBox]]
walk [$port getNet] clk
close $out
puts "Points: [file tail $::env(DEF_FILE)] written to $::env(POINTS_FILE)"
