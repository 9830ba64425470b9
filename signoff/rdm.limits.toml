# Crossfield-RDM sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Port budgets in functional mode
[[timing.port]]
name = ["llr_*"]               # LLR stream, north edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]         # llr_tready

[[timing.port]]
name = ["dec_*"]               # decoder read port, south edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["uci_*"]               # ACK/RI stream, east end
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["h*", "irq"]           # AHB-Lite and its interrupt, west end
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]                   # test ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Nine 512x64 SRAMs, placed
[[goal]]
figure = "macro_area_um2"
min = 1350000.0

# Collection time: cycles from a subframe's last symbol to its collection done
[[goal]]
figure = "bench_collect_cycles"         # sustained 14,400-LLR workload at 8 lanes
max = 2600

[[goal]]
figure = "bench_max_collect_cycles"     # every run: one symbol period
max = 8200

# Outline at 52% utilization: die 4,314.24 x 1,096.20 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4729300.0
