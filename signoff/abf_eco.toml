include = ["signoff/abf.limits.toml", "signoff/coverage.toml", "signoff/abf_block.toml"]
design = "$eco/design.json"

# The late change's function side is a patched copy of the tree, and its design file names
# that copy's RTL, bench and cases (make eco-signoff-function writes it first). Its layout is
# the base's final database with the late stage's edits (make late-gds).
[vars]
revision = "eco"
eco = "build/eco/signoff"
flow = "build/flow"
flow_eco = "build/flow_eco"

[files]
synth = "build/eco/flow/synth.v"
odb = "$flow_eco/final.odb"
gds = "$flow_eco/final.gds"

[frozen]
start = "$flow/final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["core.sequencer.round_enable"]
reason = "the late change adds one clk flop, core.sequencer.round_enable, as a new sink on an existing leaf of the configuration registers; no clock-tree cell or place changes"

# The specification allows at most 1% of the base's instances added or moved in all: 934 of
# the 93,426 of run f18's final database, fill aside (the late stage's base_instances, which
# the stage itself holds to the same 1%).
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 934

# The main and extra rules together take over an hour on this die, and a release leaves the
# extra rules out at this size as well. signoff/abf_drc_full.toml runs them.
[decks]
extra_rules = false
