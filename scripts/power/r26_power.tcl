# ==========================================================================
#  r26_power.tcl : flop and SRAM power, workload and quiet
# ==========================================================================

set signoff $::env(SIGNOFF_DIR)
set out     $::env(OUT_DIR)
set start   [clock seconds]

proc stamp {label} {
    puts "STEP $label [expr {[clock seconds] - $::start}] s"
    flush stdout
}

# Inputs of the sign-off power check
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
stamp loaded

# Instance groups
set flops {}
set srams {}
set gates {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_fill* $cell]} continue
    set plain([string map {\\ {}} [get_full_name $inst]]) $inst
    if {[string match sg13g2_*dfrbp* $cell]} {
        lappend flops $inst
    } elseif {[string match RM_IHPSG13_* $cell]} {
        lappend srams $inst
    } elseif {[string match sg13g2_slgcp* $cell]} {
        lappend gates $inst
    }
}
puts "GROUPS flops [llength $flops] srams [llength $srams] gates [llength $gates]"
if {![llength $flops] || ![llength $srams] || ![llength $gates]} {
    error "no flops, SRAMs or clock gates in $signoff/layout/final.odb"
}

proc signal_pins {inst} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lappend pins $pin
    }
    return $pins
}

proc write_power {file insts} {
    set table [open $file w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $insts {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

# Workload activity as signed off
write_power $out/base.tsv [concat $flops $srams $gates]
stamp base

# Clock net loads
set nets [open $out/clock_nets.txt w]
set drivers {}
foreach port {clk reg_clk} {
    lappend drivers $port [get_nets $port]
}
foreach line [split [exec grep {^GROUP clock } $signoff/power/clocks.log] \n] {
    set name [lindex $line 2]
    if {![info exists plain($name)]} {
        error "clock cell $name of the sign-off clock group is not in the layout"
    }
    foreach pin [signal_pins $plain($name)] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $name [$pin net]
        }
    }
}
foreach {name net} $drivers {
    puts $nets "NET $name [get_full_name $net]"
    sta::redirect_string_begin
    sta::report_net1 $net [sta::cmd_scene] 6
    puts $nets [sta::redirect_string_end]
}
close $nets
stamp clock_nets

# Data pins quiet, duty kept
# Every activity is read before the first is set, because a read after a
# set propagates the activity of the whole design again.
set changes {}
foreach inst $flops {
    foreach pin [signal_pins $inst] {
        if {[get_property $pin lib_pin_name] in {D SCD Q Q_N}} {
            lappend changes $pin 0 [lindex [get_property $pin activity] 1]
        }
    }
}
foreach inst $srams {
    foreach pin [signal_pins $inst] {
        switch [get_property $pin lib_pin_name] {
            A_CLK {}
            A_MEN { lappend changes $pin 0 0 }
            default { lappend changes $pin 0 [lindex [get_property $pin activity] 1] }
        }
    }
}
foreach {pin density duty} $changes {
    sta::set_power_pin_activity $pin $density $duty
}
write_power $out/quiet.tsv [concat $flops $srams $gates]
stamp quiet
