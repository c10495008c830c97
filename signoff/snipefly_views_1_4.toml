# ============================================================================
# snipefly_views_1_4.toml : design and layout views of release 1.4
# ============================================================================

design = "release/1.4/design.json"

# A new layout of release 1.4's own synthesis
[files]
synth = "build/flow/synth_1_4/snipefly.v"
def   = "build/flow/release_1_4/snipefly.def"
gds   = "build/flow/release_1_4/snipefly.gds"
