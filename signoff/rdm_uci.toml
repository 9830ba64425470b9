# Crossfield-RDM sign-off configuration, release 1.2: the ACK/RI pass change as
# a functional ECO on revision A's release 1.1 layout
include = ["signoff/rdm.limits.toml", "signoff/rdm.common.toml", "signoff/rdm.fab_reset.toml"]
design = "designs/rdm_uci.json"

# The patched RTL's synthesis and the ECO's final layout; release 1.1's
# revision A layout is where it started
[vars]
layout = "build/uci/flow/final"
start = "build/rdm/flow/final"

[files]
synth = "build/uci/synth/rdm.v"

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

# What the ECO must leave as it was
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "eco_clkbuf_*",                              # new leaf and branch buffers of the added registers
  "u_row_reader.emit_*",                       # added: the row being sent and its tags
  "u_row_reader.beat*",                        # added: beat count of that row
  "u_row_reader.last_beat*",                   # added: last beat of the captured row
  "u_row_reader.symbols_valid$_DFF_PP0_",      # added: the same register, now without an enable
  "u_row_reader.symbols_valid$_DFFE_PP0P_",    # removed: its enabled form
  "u_row_reader.half*",                        # removed: the half-beat of the pair-a-cycle pass
  "u_row_reader.pair*",                        # removed: pair count of that pass
  "u_row_reader.symbol[*",                     # removed: symbol count of that pass
]
reason = "the patched ACK/RI pass adds the registers of a second row buffer and its beat count, which hang on new leaves and branches beside the planned ones, and drops the registers of the pair-a-cycle emission; the trunk, branches, leaves and gates of release 1.1 stay (own ECO change check)"

# Revision A's count is the ECO's less the cells added plus those removed
[[goal]]
figure = "cells_changed_pct"             # at most 5% of release 1.1's standard cells
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0

# Symbols back to back with full ACK and RI vectors, the worse of the two cases
[[goal]]
figure = "bench_uci_burst_cycles"
max = 8200
