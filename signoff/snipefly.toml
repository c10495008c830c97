# ============================================================================
# snipefly.toml : sign-off of release 1.1, the ECO'd layout
# ============================================================================

include = [
    "signoff/snipefly.limits.toml",
    "signoff/snipefly_base.toml",
    "signoff/snipefly_views.toml",
    "signoff/snipefly_eco.toml",
]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra rules take hours at this die size, so they run apart
# (snipefly_full_drc.toml), as at a release of a block of over 10,000 cells.
[decks]
extra_rules = false

