# ==========================================================================
#  clock_pin_check.tcl : flop clock-pin power without the default table
# ==========================================================================

set signoff $::env(SIGNOFF_DIR)
set out     $::env(OUT_DIR)

# Inputs of the sign-off power check, flop tables changed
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

set flops {}
foreach inst [sta::network_leaf_instances] {
    if {[string match sg13g2_*dfrbp* [get_property $inst ref_name]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "no flops in $signoff/layout/final.odb"
}

# Data pins quiet, duty kept
set changes {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in {D SCD Q}} {
            lappend changes $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $changes {
    sta::set_power_pin_activity $pin 0 $duty
}

set table [open $out/clock_pin_check.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum 0.0
foreach inst $flops {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] {*}$figures] \t]
    set sum [expr {$sum + [lindex $figures 0] + [lindex $figures 1]}]
}
close $table
puts [format "FLOPS %d clock pins without the default table %.4f mW" [llength $flops] [expr {$sum * 1e3}]]
