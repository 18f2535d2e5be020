include = ["signoff/abf.limits.toml", "signoff/coverage.toml", "signoff/abf_block.toml"]
design = "design.json"

# The kit's extra DRC rules and its density deck on one revision's GDS, which the sign-off
# configurations leave out at this size. Run with --only drc, and with -D flow=build/flow_eco
# for the late change. The density rules are not met by the block alone, since its GDS has no
# fill (integration notes, section "Fill and density").
[vars]
flow = "build/flow"

[files]
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[decks]
extra_rules = true
density = true
