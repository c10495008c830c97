# ==========================================================================
#  parasitics.tcl : extracted parasitics of a routed layout
# ==========================================================================

# The kit's extraction rules are nominal only. The slow and fast corners
# take their capacitance 12% above and below it, the spread of the kit's
# other rule sets, as sign-off does.
set ::parasitic_scale {slow 1.12 fast 0.88}

# Resistance of each cut layer as the technology LEF states it (ohm).
proc cut_resistances {} {
    set found {}
    set input [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    while {[gets $input line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $input
    return $found
}

# The platform's layer file leaves the vias near 0 ohm in the database, so
# each cut layer gets back the LEF's resistance before the extraction, as
# sign-off does.
proc restore_cut_resistances {} {
    dict for {layer ohms} [cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extracts the routed design and writes FOLDER/CORNER.spef for each corner.
proc write_corner_spefs {folder corners} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    file mkdir $folder
    restore_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $folder/nominal.spef

    set input [open $folder/nominal.spef]
    set text [read $input]
    close $input
    foreach corner $corners {
        set scale [dict get $::parasitic_scale $corner]
        set output [open $folder/$corner.spef w]
        puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $output
    }
    file delete $folder/nominal.spef
}

# Extracts the routed design and times each loaded corner with its own file.
proc extract_corners {folder} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    write_corner_spefs $folder $corners
    foreach corner $corners {
        read_spef -corner $corner $folder/$corner.spef
    }
}
