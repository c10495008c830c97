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
# The flow platform's copy of this Liberty gives A_DOUT a capacitance limit
# of 6.4e-14 pF, which no load meets, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
