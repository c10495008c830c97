# ==========================================================================
#  em_check_shapes.tcl : supply wires, vias and macro pins of a layout
# ==========================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   [open $::env(SHAPES_FILE) w]

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# Master coordinates to die coordinates, for the orientations that DEF allows.
proc place {orient origin x y} {
    lassign $origin ox oy
    switch $orient {
        R0     { set p [list $x $y] }
        R90    { set p [list [expr {-$y}] $x] }
        R180   { set p [list [expr {-$x}] [expr {-$y}]] }
        R270   { set p [list $y [expr {-$x}]] }
        MX     { set p [list $x [expr {-$y}]] }
        MY     { set p [list [expr {-$x}] $y] }
        MXR90  { set p [list $y $x] }
        MYR90  { set p [list [expr {-$y}] [expr {-$x}]] }
        default { error "em_check: orientation $orient" }
    }
    return [list [expr {[lindex $p 0] + $ox}] [expr {[lindex $p 1] + $oy}]]
}

# --------------------------------------------------------------------------
#  Special wires and vias
# --------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    lappend supplies $name
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] vx vy
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "CUT"} continue
                dict lappend cuts [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            dict for {layer boxes} $cuts {
                set x_min inf
                set y_min inf
                set x_max -inf
                set y_max -inf
                foreach cut $boxes {
                    lassign $cut x0 y0 x1 y1
                    set x_min [expr {min($x_min, $x0)}]
                    set y_min [expr {min($y_min, $y0)}]
                    set x_max [expr {max($x_max, $x1)}]
                    set y_max [expr {max($y_max, $y1)}]
                }
                puts $out [join [list via $name $layer [um [expr {$vx + $x_min}]] [um [expr {$vy + $y_min}]] \
                    [um [expr {$vx + $x_max}]] [um [expr {$vy + $y_max}]] [llength $boxes]] \t]
            }
        }
    }
}

# --------------------------------------------------------------------------
#  Macro supply pins
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $supplies} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lassign [place $orient $origin [$box xMin] [$box yMin]] x0 y0
                lassign [place $orient $origin [$box xMax] [$box yMax]] x1 y1
                puts $out [join [list pin [$net getName] [$layer getName] \
                    [um [expr {min($x0, $x1)}]] [um [expr {min($y0, $y1)}]] \
                    [um [expr {max($x0, $x1)}]] [um [expr {max($y0, $y1)}]]] \t]
            }
        }
    }
}

close $out
puts "em_check: shapes of [join $supplies {, }] written to $::env(SHAPES_FILE)"
