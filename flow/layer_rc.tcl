# ==========================================================================
#  layer_rc.tcl : wire and via values for the flow's estimates
# ==========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/parasitics.tcl

# The platform gives every via 2 ohm, a tenth of what the technology LEF
# states and extraction uses, so the estimates take the LEF's values. The
# session's resistance unit is the kilohm.
dict for {layer ohms} [cut_resistances] {
    if {$layer eq "Cont"} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
