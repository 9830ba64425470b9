# Crossfield-RDM sign-off entries that every configuration shares

# Each configuration names its design description, synthesized netlist and
# layout
[files]
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
