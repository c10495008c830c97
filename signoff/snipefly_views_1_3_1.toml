# ============================================================================
# snipefly_views_1_3_1.toml : design and layout views of release 1.3.1
# ============================================================================

design = "release/1.3/design.json"

# A new layout of release 1.3's synthesis
[files]
synth = "build/flow/synth_1_3/snipefly.v"
def   = "build/flow/release_1_3_1/snipefly.def"
gds   = "build/flow/release_1_3_1/snipefly.gds"
