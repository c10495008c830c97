# ============================================================================
# snipefly_1_4_whole.toml : power of release 1.4 over the whole run
# ============================================================================
# Release 1.4 signs off with its power over the workload window
# (snipefly_1_4.toml). This measurement configuration takes the power check
# over the whole run instead, as release 1.2's signed-off figure was taken,
# for the whole-run target of 60 mW. It writes runs of a measurement only.

name    = "snipefly"
include = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml", "signoff/snipefly_views_1_4.toml"]

[decks]
extra_rules = false
