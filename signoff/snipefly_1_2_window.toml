# ============================================================================
# snipefly_1_2_window.toml : power of release 1.2 over the workload window
# ============================================================================
# Release 1.2's layout and bench, with the power check's activity taken from
# the first scan header to the last delta word of the workload run, which
# the bench prints as workload_from_ns and workload_to_ns. The configuration
# writes runs of a measurement only; release 1.2 signs off with
# snipefly_1_2.toml.

name    = "snipefly"
include = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml", "signoff/snipefly_views_1_2.toml"]

[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"

[decks]
extra_rules = false
