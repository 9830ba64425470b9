# Crossfield-RDM sign-off configuration, revision C: the power copy of release
# 1.3's RTL implemented in the 2:1 outline
include = ["signoff/rdm.limits.toml", "signoff/rdm_revc.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
design = "designs/rdm_power.json"

# The locked limits' comments place the ports on revision A's edges, but its
# budgets bind by port name and mode, so they hold for revision C as they stand.

# The power copy's RTL and its synthesis. The layout is a new implementation
# of that netlist and keeps nothing from an earlier one, so there is no frozen
# start.
[vars]
layout = "build/revc/final/final"

[files]
synth = "build/power/synth/rdm.v"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

# Pin order handed to the top level, against the one that make views-revC builds
[[rebuilt]]
committed = "doc/pins_revC.csv"
built = "build/views/revC/pins_revC.csv"

# Symbols back to back with full ACK and RI vectors, as in release 1.3
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200
