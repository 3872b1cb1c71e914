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

# Goals on the frozen check's figures, set from the size of the change
# before the judged run (runs/release_1_1.rst, "Goals"). The change list
# places 1,788 cells and removes the 648 cells of the old cones.
# cells added: the 1,788 placed cells, up to 200 repair buffers (143 at
# placement in run E6) and up to 64 antenna diodes on the new nets
[[goal]]
figure = "cells_added"
max = 2052

# cells removed: the old cones and nothing else
[[goal]]
figure = "cells_removed"
max = 648

# release 1.0's cells keep their sizes and places
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets rerouted: the check counts new and removed nets as well as release
# 1.0 nets whose wires changed. New nets: one for each added cell that
# drives one, at most the 1,788 placed cells and 200 repair buffers (antenna
# diodes drive none). Removed nets: at most one for each of the 648 removed
# cells. Release 1.0 nets: the 1,122 opened at placement and up to 1,328
# neighbours that the router moves, 1.5 times the 874 that an in-place route
# of the same change moved during development. 1,988 + 648 + 2,450 = 5,086.
[[goal]]
figure = "nets_rerouted"
max = 5086
