include = ["signoff/abf.limits.toml", "signoff/coverage.toml", "signoff/abf_block.toml"]
design = "design.json"

[vars]
revision = "base"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# The main and extra rules together take over an hour on this die, and a release leaves the
# extra rules out at this size as well. signoff/abf_drc_full.toml runs them.
[decks]
extra_rules = false
