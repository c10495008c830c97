# ==========================================================================
#  scan_cells.tcl : scan twins of the flip-flops in use
# ==========================================================================

namespace eval ::scan {
    variable twins {
        sg13g2_dfrbp_1   sg13g2_sdfrbp_1
        sg13g2_dfrbp_2   sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    }
}

# The scan twin of a flip-flop master, or an empty string.
proc ::scan::twin {master} {
    variable twins
    if {[dict exists $twins $master]} {
        return [dict get $twins $master]
    }
    return ""
}
