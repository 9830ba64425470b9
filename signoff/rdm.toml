# Crossfield-RDM sign-off configuration, revision A
include = "signoff/rdm.limits.toml"
design = "design.json"

[files]
synth = "build/rdm/synth/rdm.v"
def = "build/rdm/flow/final.def"
gds = "build/rdm/flow/final.gds"

# Timing modes: one SDC, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm.sdc"]
vars = { DEC_PORT_NS = "3.5" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement; the RTL ties scan_out low and leaves scan_in unread"
