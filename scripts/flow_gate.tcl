# ============================================================================
# flow_gate.tcl : macros, supplies and routing of the final layout
# ============================================================================
#
# openroad -exit scripts/flow_gate.tcl, with GATE_DEF, GATE_LEFS and, for the
# negative test, GATE_BREAK set to unrouted, supply or macro.

foreach lef $::env(GATE_LEFS) {
    read_lef $lef
}
read_def $::env(GATE_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# ----------------------------------------------------------------------------
# Deliberate faults for the negative test
# ----------------------------------------------------------------------------

set break_kind ""
if {[info exists ::env(GATE_BREAK)]} {
    set break_kind $::env(GATE_BREAK)
}

if {$break_kind eq "unrouted"} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
}

if {$break_kind eq "supply"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "POWER"} {
                    $iterm disconnect
                    break
                }
            }
            break
        }
    }
}

if {$break_kind eq "macro"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {[$box xMin] + 1}] [$box yMin]
            $inst setPlacementStatus FIRM
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_faults 0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        puts "GATE macro $name is not placed"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "GATE macro $name lies outside the core"
        incr macro_faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "GATE macro $name is off the manufacturing grid"
        incr macro_faults
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "GATE macro $name overlaps [$other getName]"
            incr macro_faults
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set supply_faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {$supply_faults < 10} {
                puts "GATE supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr supply_faults
        }
    }
}

# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "GATE net [$net getName] has no routing"
        }
        incr unrouted
    }
}

puts "GATE-FIGURE macros_checked [llength $macros]"
puts "GATE-FIGURE illegal_macros $macro_faults"
puts "GATE-FIGURE unconnected_supply_pins $supply_faults"
puts "GATE-FIGURE unrouted_nets $unrouted"
puts "GATE-DONE"
