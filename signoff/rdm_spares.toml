# Crossfield-RDM sign-off configuration, release 1.3: spare cells placed as an
# ECO on release 1.2's revision A
include = ["signoff/rdm.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
design = "designs/rdm_uci.json"

# The function is release 1.2's, so the netlist is its patched RTL's synthesis;
# the layout started from release 1.2's revision A
[vars]
layout = "build/spares/flow/final"
start = "build/uci/flow/final"

[files]
synth = "build/uci/synth/rdm.v"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

# What the spares stage must leave as it was. Only the tie nets are routed,
# on Metal1 to Metal3, so every wire and via above Metal3 stays.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "spare flops are added registers, off the scan chains and tied (clock low, held in reset) until a fix uses one; every other cell, wire above Metal3 and the clock tree stay"

# No existing net is routed again: the only nets with new wiring are the 674
# tie nets, one for each spare but the diodes
[[goal]]
figure = "nets_rerouted"
max = 674

# Symbols back to back with full ACK and RI vectors, as in release 1.2
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200
