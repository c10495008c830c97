# ============================================================================
# snipefly_views.toml : design and layout views of release 1.1
# ============================================================================

design = "design.json"

# The layout is release 1.0's, changed by the functional ECO. The netlist
# that the layout is proved against is the synthesis of the changed RTL.
[files]
synth = "build/flow/synth_1_1/snipefly.v"
def   = "build/flow/release_1_1/snipefly.def"
gds   = "build/flow/release_1_1/snipefly.gds"
