# ==========================================================================
#  floorplan_1_3.tcl : release 1.2's die and core for release 1.3
# ==========================================================================

# Release 1.3 replaces release 1.2 at the chip, so its die and core are
# release 1.2's as built from release 1.0's synthesis (floorplan.tcl),
# not sized again from its own netlist. The macros, pins and grid follow
# from the core.
set ::env(DIE_AREA)  "0 0 2631.360 2400.300"
set ::env(CORE_AREA) "30.240 30.240 2601.120 2370.060"

puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA), as release 1.2"
