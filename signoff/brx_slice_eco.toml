# Muchalat-BRX slice: sign-off configuration of release 1.1, the functional
# ECO on release 1.0's final database
include = ["signoff/brx_slice.limits.toml", "signoff/brx_slice.common.toml", "signoff/brx_slice_eco.frozen.toml"]
design = "build/eco1/${copy}/design.json"

# copy = "before" runs the function checks on release 1.0's RTL with the
# ECO's bench and cases (make eco_before)
[vars]
copy = "src"

[files]
synth = "build/eco1/synth/brx_slice.v"
odb = "build/eco1/final/brx_slice.odb"
gds = "build/eco1/final/brx_slice.gds"

# The extra rules run on one core and take over an hour at this size; the
# release run takes them out too, above 10,000 cells.
[decks]
extra_rules = false
