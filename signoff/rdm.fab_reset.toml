# Fabric reset of revisions A, B, C and C1: released through two-flop reset
# synchronizers in both domains
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, released through two-flop reset synchronizers in both domains"
