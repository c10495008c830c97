# ============================================================================
# snipefly_full_drc.toml : the kit's DRC deck with its extra rules
# ============================================================================
#
# The extra rules take hours at this die size, so they run apart from the
# recorded sign-off, with a folder of their own. The layout is release
# 1.1's unless the command line names release 1.0's:
#
#     signoff run signoff/snipefly_full_drc.toml --only drc --out build/signoff/full_drc
#     signoff run signoff/snipefly_full_drc.toml -D layout=final -D synth=synth --only drc ...

name    = "snipefly"
include = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml"]
design  = "design.json"

[vars]
layout = "release_1_1"
synth  = "synth_1_1"

[files]
synth = "build/flow/$synth/snipefly.v"
def   = "build/flow/$layout/snipefly.def"
gds   = "build/flow/$layout/snipefly.gds"

[decks]
extra_rules = true
