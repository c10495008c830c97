# ==========================================================================
#  clock_budget.tcl : stage by stage latency of the clk tree
# ==========================================================================

# Gives the cell delay and the wire delay of each stage on two clk paths
# of the final layout, on its extracted wires: the path to the latest
# register, and the path to the register that is earliest once the
# balance pads are taken out. The stages are named from the instance
# names that the clock stage gives (clock_tree_1_3.tcl) and from the
# tree builder's cells below the taps.

set corner $::env(CORNER)

proc fail {message} {
    puts "FAIL clock_budget: $message"
    exit 1
}

if {![info exists ::env(SPEF_FILE)] || ![file isfile $::env(SPEF_FILE)]} {
    fail "no SPEF file of the layout"
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# The stage that an instance stands for.
proc stage_of {name master} {
    set name [string map {\\ ""} $name]
    switch -regexp -- $name {
        {^clk_root_}          { return root }
        {^clk_trunk_}         { return trunk }
        {^clk_center_}        { return "centre hub" }
        {^clk_(free|gated)_hub_} { return hub }
        {^clk_(free|gated)_tap_} { return tap }
        {^clk_(free|gated)_[0-9]} { return repeater }
        {^clk_pad_}           { return pad }
        {^clk_leaf_}          { return "leaf buffer" }
        {^clkbuf_}            { return "leaf tree" }
    }
    if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
        return gate
    }
    return other
}

proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

# Stages from the clk port down to a register's clock pin (odb iterm), as
# {stage instance master loads length_um cell_ns wire_ns arrival_ns}. The
# first row is the port's wire.
proc path_to {iterm} {
    set rows {}
    set edge rise
    set sink $iterm
    while 1 {
        set net [$sink getNet]
        set driver [$net getFirstOutput]
        set sink_pin [get_pins [string map {\\ ""} [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
        set sink_arrival [arrival $sink_pin $edge]
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([dbu])}]
        if {$driver eq "NULL"} {
            # The port drives this net.
            set port [get_ports clk]
            set port_arrival [arrival $port $edge]
            set rows [linsert $rows 0 [list port clk - $loads $length 0.0 \
                [expr {$sink_arrival - $port_arrival}] $sink_arrival]]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set out_pin [get_pins [string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]]
        set out_arrival [arrival $out_pin $edge]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            fail "no clock input on [$inst getName]"
        }
        if {[string match *inv* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set in_pin [get_pins [string map {\\ ""} [$inst getName]]/[[$input getMTerm] getName]]
        set in_arrival [arrival $in_pin $edge]
        set rows [linsert $rows 0 [list [stage_of [$inst getName] $master] [string map {\\ ""} [$inst getName]] \
            $master $loads $length [expr {$out_arrival - $in_arrival}] [expr {$sink_arrival - $out_arrival}] \
            $sink_arrival]]
        set sink $input
    }
    return $rows
}

proc pad_delay {rows} {
    set total 0.0
    foreach row $rows {
        if {[lindex $row 0] eq "pad"} {
            set total [expr {$total + [lindex $row 5] + [lindex $row 6]}]
        }
    }
    return $total
}

# --------------------------------------------------------------------------
#  Registers
# --------------------------------------------------------------------------

set latest ""
set latest_arrival -1e9
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram_master} continue
    set value [arrival $pin rise]
    dict set arrivals [get_full_name $pin] $value
    if {$value > $latest_arrival} {
        set latest_arrival $value
        set latest [get_full_name $pin]
    }
}
if {[dict size $arrivals] == 0} {
    fail "no clk registers"
}

proc iterm_of {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        fail "no instance for $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Arrival less the pads above each register. Registers under one tap share
# its pads, so each tap is walked once, from its first register.
set taps {}
foreach name [dict keys $arrivals] {
    set iterm [iterm_of $name]
    set rows [path_to $iterm]
    set tap ""
    foreach row $rows {
        if {[lindex $row 0] eq "tap"} { set tap [lindex $row 1] }
    }
    if {$tap ne "" && [dict exists $taps $tap]} {
        set pads [lindex [dict get $taps $tap] 1]
    } else {
        set pads [pad_delay $rows]
        if {$tap ne ""} { dict set taps $tap [list $name $pads] }
    }
    dict set unpadded $name [expr {[dict get $arrivals $name] - $pads}]
}
set earliest ""
set earliest_value 1e9
dict for {name value} $unpadded {
    if {$value < $earliest_value} {
        set earliest_value $value
        set earliest $name
    }
}

# --------------------------------------------------------------------------
#  Report
# --------------------------------------------------------------------------

set out [open $::env(REPORT_FILE) w]
proc say {line} {
    global out
    puts $out $line
    puts $line
}

say "clk latency budget, corner $corner, propagated clocks, SPEF [file tail $::env(SPEF_FILE)]"
say "cell: input to output of the stage's cell; wire: its output to the next stage's input (ns)"
say [format "registers %d, latest %.3f ns, earliest before pads %.3f ns" [dict size $arrivals] \
    $latest_arrival $earliest_value]

foreach {title name} [list "latest register" $latest "earliest register before pads" $earliest] {
    set rows [path_to [iterm_of $name]]
    say ""
    say "$title: $name, arrival [format %.3f [dict get $arrivals $name]] ns"
    say [format "%-12s %-44s %-16s %6s %9s %7s %7s %8s" stage instance master loads length cell wire arrival]
    set sums {}
    foreach row $rows {
        lassign $row stage inst master loads length cell wire at
        say [format "%-12s %-44s %-16s %6d %9.1f %7.3f %7.3f %8.3f" $stage $inst $master $loads $length $cell $wire $at]
        dict set sums $stage [list \
            [expr {([dict exists $sums $stage] ? [lindex [dict get $sums $stage] 0] : 0) + 1}] \
            [expr {([dict exists $sums $stage] ? [lindex [dict get $sums $stage] 1] : 0.0) + $cell}] \
            [expr {([dict exists $sums $stage] ? [lindex [dict get $sums $stage] 2] : 0.0) + $wire}]]
    }
    say ""
    say [format "%-12s %6s %7s %7s %7s" "by stage" cells cell wire total]
    dict for {stage sum} $sums {
        lassign $sum count cell wire
        say [format "%-12s %6d %7.3f %7.3f %7.3f" $stage $count $cell $wire [expr {$cell + $wire}]]
    }
}

# --------------------------------------------------------------------------
#  Heads
# --------------------------------------------------------------------------

# Each head below the centre hubs (a gate, or the first cell of a free
# branch), with the arrival at its taps' inputs less their pads, and its
# pads.
set heads {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^clk_(free|gated)_tap_} $name]} continue
    set rows [path_to [$inst findITerm A]]
    set head ""
    set after 0
    foreach row $rows {
        if {$after} { set head "[lindex $row 1] ([lindex $row 0])"; break }
        if {[lindex $row 0] eq "centre hub"} { set after 1 }
    }
    set pads 0
    foreach row $rows {
        if {[lindex $row 0] eq "pad"} { incr pads }
    }
    set value [expr {[lindex [lindex $rows end] 7] - [pad_delay $rows]}]
    if {![dict exists $heads $head]} {
        dict set heads $head [list 0 1e9 -1e9 0]
    }
    lassign [dict get $heads $head] count low high total_pads
    dict set heads $head [list [incr count] [expr {min($low, $value)}] [expr {max($high, $value)}] \
        [expr {$total_pads + $pads}]]
}
say ""
say "taps by head: arrival at the tap input less its pads (ns), and the pads"
say [format "%-48s %5s %7s %7s %6s" head taps early late pads]
foreach {head value} [concat {*}[lsort -real -index {1 2} [lmap {k v} $heads { list $k $v }]]] {
    lassign $value count low high pads
    say [format "%-48s %5d %7.3f %7.3f %6d" $head $count $low $high $pads]
}
close $out
puts "PASS clock_budget: report in $::env(REPORT_FILE)"
