# Crossfield-RDM sign-off configuration, revision A
include = ["signoff/rdm.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
design = "design.json"

# The routed layout; the flow's hold ECO reads the extraction of build/rdm/flow/6_route
[vars]
layout = "build/rdm/flow/final"

[files]
synth = "build/rdm/synth/rdm.v"

# Pin order handed to the top level, against the one that make views-revA builds
[[rebuilt]]
committed = "doc/pins_revA.csv"
built = "build/views/revA/pins_revA.csv"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }
