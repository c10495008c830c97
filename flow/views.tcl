# ==========================================================================
#  views.tcl : abstract, timing models and parasitics of snipefly
# ==========================================================================
#
# Environment, beside the flow's: VIEWS_DIR, VIEW (abstract, shift, or a
# corner name) and PROJECT_DIR. Each timing model is written in a session
# with only its own corner loaded, since a model written with several
# corners loaded takes the slow corner's clock-to-output times.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/parasitics.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(DESIGN_DIR)/layer_rc.tcl

set views $::env(VIEWS_DIR)
set constraints $::env(PROJECT_DIR)/constraints
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::clock_tree_built 1

switch $::env(VIEW) {
    abstract {
        write_corner_spefs $views/parasitics {slow fast}
        foreach corner {slow fast} {
            file rename -force $views/parasitics/$corner.spef $views/snipefly_$corner.spef
        }
        file delete -force $views/parasitics
        read_spef -corner slow $views/snipefly_slow.spef
        read_spef -corner fast $views/snipefly_fast.spef
        read_sdc $constraints/func.sdc
        write_sdc -no_timestamp $views/snipefly_func.sdc
        write_abstract_lef -bloat_occupied_layers $views/snipefly.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/snipefly.v
    }
    shift {
        read_spef $views/snipefly_slow.spef
        read_sdc $constraints/shift.sdc
        write_sdc -no_timestamp $views/snipefly_shift.sdc
    }
    default {
        set corner $::env(VIEW)
        read_spef $views/snipefly_$corner.spef
        set ::env(SDC_NO_DRIVER) 1
        read_sdc $constraints/func.sdc
        set_propagated_clock [all_clocks]

        # The model holds the tree's own latency, and the source latency
        # is the integrator's.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name snipefly_$corner $views/snipefly_$corner.lib
    }
}
