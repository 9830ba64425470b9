# Revision D's sign-off entries that both of its configurations share

# Fabric reset. AHB-Lite releases HRESETn on an HCLK edge, so the register
# file takes fab_rst_n from the port as a fab_clk input, with its recovery
# and removal timed from the port's input delay. Only the core's link reset
# synchronizer takes it across to core_clk.
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb_regs.*"]
modes = ["func"]
reason = "AHB-Lite reset, released on a fab_clk edge: the fabric register file takes it as a fab_clk input, with recovery and removal timed from its input delay"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "asynchronous to core_clk: released into the core's link reset synchronizer"

# Power of the sustained workload alone. The workload run then sends
# subframes back to back for the collection bound, after it prints
# workload_end_ns.
[power]
workload = "test=workload"
to_ns = "workload_end_ns"
