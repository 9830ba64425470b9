# Crossfield-RDM sign-off configuration, revision D: its own copy implemented
# anew in revision B's outline, pins and supply straps, as its drop-in
# Limits files are merged ahead of the other included files, in the order
# given, and the first entry that matches binds: revision D's own limits go
# first, so that their decoder port entry (4.3 ns) binds ahead of the
# block's 3.5 ns.
include = ["signoff/rdm_revd.limits.toml", "signoff/rdm.limits.toml", "signoff/rdm.common.toml", "signoff/rdm_revd.common.toml"]
design = "designs/rdm_revd.json"

# A new implementation that keeps nothing from an earlier layout, so there
# is no frozen start. The drop-in is held by the project's comparison of its
# abstract with revision B's pins and straps.
[vars]
layout = "build/revd/final/final"

[files]
synth = "build/revd/synth/rdm.v"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "4.3", FAB_RESET_RELEASE = "sync" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "4.3", FAB_RESET_RELEASE = "sync" }

# Revision B's pin order, against the one that make views-revD builds
[[rebuilt]]
committed = "doc/pins_revB.csv"
built = "build/views/revD/pins_revD.csv"

# Symbols back to back with full ACK and RI vectors, as in release 1.3
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200

# The decoder port's 4.3 ns entry binds: with 0.3 ns less outside the block
# on the decoder inputs (4.0 ns), the input delay check fails, where the
# block's 3.5 ns entry would pass it
[[fault]]
patch = "tests/faults/dec_input_budget.patch"
fails = "sdc:input_delay/func"
