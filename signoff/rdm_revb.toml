# Crossfield-RDM sign-off configuration, revision B
include = ["signoff/rdm_revb.budgets.toml", "signoff/rdm.limits.toml"]
design = "design.json"

# The decoder port ECO on revision A's final layout
[vars]
layout = "build/rdm/revb/final"
start = "build/rdm/flow/final"

[files]
synth = "build/rdm/synth/rdm.v"
def = "$layout.def"
gds = "$layout.gds"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "4.3" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "4.3" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement; the RTL ties scan_out low and leaves scan_in unread"

# Clock-domain crossings
# In shift both resets are held inactive by case analysis, so the reset
# entries apply to the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, released through two-flop reset synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, released through two-flop reset synchronizers in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_cfg_sync.cfg_ack", "u_cfg_sync.status_req", "u_ahb_regs.status_ack"]
reason = "four-phase handshake requests and acknowledges, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.reg_cell_id", "u_ahb_regs.reg_subframe", "u_ahb_regs.reg_user_en", "u_ahb_regs.g_user[*].*"]
reason = "configuration held stable by the fabric from before its request rises until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_events", "u_cfg_sync.cfg_accept"]
reason = "status and commit result held stable by the core while its request or acknowledge is up"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set once for a test session and held through it"

# Structure
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every AHB access is a word access at haddr[11:2], whatever hsize says, SEQ and NONSEQ are alike, and no register has a field above bit 22"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the AHB slave never answers with an error: unlisted addresses read as zero and ignore writes"

# RTL comparison
# Synthesis joins rows of bit collection's unpacked lane arrays (l1_llr and the
# write-lane fields) under other bit names than the RTL reader gives them, so
# those registers find no partner. The equivalence checker proves the
# synthesized netlist equal to the RTL, and equiv proves the final netlist
# equal to it.
[[retimed]]
registers = ["u_bit_collect.*"]
reason = "synthesis names the joined rows of the lane arrays apart from the RTL reader; the synthesized netlist is proved equal to the RTL by the equivalence checker"
