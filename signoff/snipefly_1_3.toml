# ============================================================================
# snipefly_1_3.toml : sign-off of release 1.3, the power-recovery layout
# ============================================================================

# The name keeps release 1.3's recorded figures apart from release 1.2's in
# runs/signoff.csv.
name    = "snipefly-1.3"
include = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml", "signoff/snipefly_views_1_3.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is taken over the workload window, from the first scan header to the
# last delta word, which the bench prints. Release 1.2 drew 190.94 mW over
# the same window, measured the same way (run R29,
# signoff/snipefly_1_2_window.toml), so release 1.3 may draw 80% of it:
# 0.80 x 190.94 mW = 152.75 mW.
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"

[[goal]]
figure = "power_mw"
max    = 152.75

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra rules take hours at this die size, so they run apart
# (snipefly_full_drc.toml), as at a release of a block of over 10,000 cells.
[decks]
extra_rules = false
