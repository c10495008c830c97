# ==========================================================================
#  rows.tcl : placement rows and macro keep-outs of snipefly
# ==========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

# The kit has no tap or end-cap cells, so the rows are only cut.
cut_rows -halo_width_x $::floorplan::halo -halo_width_y $::floorplan::halo
