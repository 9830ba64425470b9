# Revision B port budgets: the decoder read port gets 4.3 ns each way.
# Included ahead of the locked limits, so that these entries bind first.

[[timing.port]]
name = ["dec_*"]               # decoder read port, east third of the south edge
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
