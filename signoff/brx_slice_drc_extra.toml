# Muchalat-BRX slice: the kit's extra DRC rules, run once on a release GDS
# with `--only drc`, because the release bars leave them out above 10,000
# cells and the main configurations turn them off. RELEASE names the build
# folder of the release: "" for 1.0, "eco1/" for 1.1.
include = ["signoff/brx_slice.limits.toml", "signoff/brx_slice.common.toml"]
design = "design.json"

[vars]
release = ""

[files]
synth = "build/synth/brx_slice.v"
odb = "build/${release}final/brx_slice.odb"
gds = "build/${release}final/brx_slice.gds"

[decks]
extra_rules = true
