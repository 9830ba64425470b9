# Crossfield-RDM sign-off configuration, release 1.3: the ID register's
# revision as a metal-only ECO on the spares' layout
include = ["signoff/rdm.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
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

# Pin order handed to the top level, against the one that make views-revA builds
[[rebuilt]]
committed = "doc/pins_revA.csv"
built = "build/views/revA/pins_revA.csv"

# A change in metal alone: every cell and filler where it was, and the masks
# from Via3 up as they were. The spares' new wiring runs on Metal1 to Metal3:
# the changed nets are routed there, and the net that carries the ID read
# term keeps its wires above Metal3 and gains a branch below.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Only the nets that the fix changes have new wiring: the two register
# inputs' old nets, the two new nets, the net of the ID read term and the two
# tie nets cut from the used spares
[[goal]]
figure = "nets_rerouted"
max = 7

# Symbols back to back with full ACK and RI vectors, the worse of the two cases
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200
