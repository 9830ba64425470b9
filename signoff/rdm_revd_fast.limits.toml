# Crossfield-RDM revision D at 122.88 MHz: the same layout with core_clk at
# four times the 30.72 MHz LTE reference. Limits files are read ahead of the
# other included files, in the order given, so this one goes before
# rdm.limits.toml and its entries bind first.
kind = "block"
kit = "ihp-sg13g2"

# Core clock of the faster grade; fab_clk and scan shift as in the block's limits
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138              # 122.88 MHz
uncertainty_ns = [0.05, 0.26]

# Decoder read port at revision B's place, with revision B's budgets
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# The constraints' core clock in the functional mode
[[goal]]
figure = "period_core_clk_ns"
max = 8.138

# Sustained workload at the typical corner: 40% under revision B, whose
# 34.03 mW is 36.19 mW with its core_clk share scaled to 122.88 MHz
[[goal]]
figure = "power_mw"
max = 21.7

# No standard-cell area bought for the grade: at most revision A's as
# delivered, spares and tie cells included
[[goal]]
figure = "cell_area_um2"
max = 1009786.0
