# Crossfield-RDM revision D: the main chip's block built again from the power
# and DONE_LOST copy in revision B's outline and pins, on top of the block's
# limits in rdm.limits.toml
kind = "block"
kit = "ihp-sg13g2"

# Decoder read port at revision B's place, with revision B's budgets. Limits
# files are read ahead of the other included files, so this entry binds only
# when this file is listed before rdm.limits.toml.
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]


# Sustained workload at the typical corner: at least 40% under the 34.03 mW
# of revision B, which revision D replaces
[[goal]]
figure = "power_mw"
max = 20.4

# No standard-cell area is bought for power: at most revision A's as
# delivered, spares and tie cells included
[[goal]]
figure = "cell_area_um2"
max = 1009786.0
