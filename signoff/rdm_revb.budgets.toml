# Revision B port budgets: the decoder read port gets 4.3 ns each way.
# Sign-off merges every included limits file ahead of the other included
# files, so in revision B's configuration the block's limits bind first and
# its 3.5 ns entry, not this one, bounds the decoder port's items; only the
# constraints' DEC_PORT_NS of the mode keeps 4.3 ns there. Revision B is held
# by its hash and not signed off again; the release history lists the gap.

[[timing.port]]
name = ["dec_*"]               # decoder read port, east third of the south edge
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
