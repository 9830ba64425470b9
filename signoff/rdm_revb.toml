# Crossfield-RDM sign-off configuration, revision B
include = ["signoff/rdm_revb.budgets.toml", "signoff/rdm.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
design = "designs/rdm_id.json"

# The decoder port ECO and its setup round on revision A's final layout, which
# since release 1.3 is that of the metal-only ECO on the spares layout
[vars]
layout = "build/rdm/revb/final"
start = "build/id/flow/final"

[files]
synth = "build/id/synth/rdm.v"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "4.3" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "4.3" }

# What the ECO must leave as it was
[frozen]
start = "$start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["dec_*"]
reason = "the decoder port's pins move to the east third of the south edge, in the same order and on the same layer"

# Revision A's count is revision B's less the cells added plus those removed
[[goal]]
figure = "cells_changed_pct"             # at most 5% of revision A's standard cells
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0

# Pin order handed to the top level, against the one that the views build
[[rebuilt]]
committed = "doc/pins_revB.csv"
built = "build/views/revB/pins_revB.csv"
