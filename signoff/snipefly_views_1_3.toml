# ============================================================================
# snipefly_views_1_3.toml : design and layout views of release 1.3
# ============================================================================

design = "release/1.3/design.json"

# A new layout from release 1.3's own synthesis
[files]
synth = "build/flow/synth_1_3/snipefly.v"
def   = "build/flow/release_1_3/snipefly.def"
gds   = "build/flow/release_1_3/snipefly.gds"
