# ============================================================================
# snipefly.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/snipefly.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/snipefly.v"
def   = "build/flow/final/snipefly.def"
gds   = "build/flow/final/snipefly.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
