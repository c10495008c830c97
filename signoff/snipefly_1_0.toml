# ============================================================================
# snipefly_1_0.toml : sign-off of release 1.0, the start of the ECO
# ============================================================================

name    = "snipefly"
include = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml"]
design  = "release/1.0/design.json"

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/snipefly.v"
def   = "build/flow/final/snipefly.def"
gds   = "build/flow/final/snipefly.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
