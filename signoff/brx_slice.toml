# Muchalat-BRX slice: sign-off configuration of release 1.0
include = ["signoff/brx_slice.limits.toml", "signoff/brx_slice.common.toml"]
design = "design.json"

[files]
synth = "build/synth/brx_slice.v"
odb = "build/final/brx_slice.odb"
gds = "build/final/brx_slice.gds"

# The extra rules run on one core and take over an hour at this size; the
# release run takes them out too, above 10,000 cells.
[decks]
extra_rules = false
