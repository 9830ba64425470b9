# Crossfield-RDM sign-off configuration, release 1.3: the ID register's
# revision as a metal-only ECO on the spares' layout
include = ["signoff/rdm.limits.toml", "signoff/rdm.common.toml"]
design = "designs/rdm_id.json"

# The patched RTL's synthesis and the ECO's final layout; the spares' layout
# is where it starts
[vars]
layout = "build/id/flow/final"
start = "build/spares/flow/final"

[files]
synth = "build/id/synth/rdm.v"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

# Symbols back to back with full ACK and RI vectors, the worse of the two cases
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200
