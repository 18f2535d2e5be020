include = ["signoff/abf.limits.toml", "signoff/coverage.toml", "signoff/abf_block.toml"]
design = "design.json"

[vars]
revision = "base"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

