# Settings of revision B's setup round

# Repair margins. With the corrected timer the router reads sign-off's slack
# within 12 ps on the same wires, but the detailed route of the changed nets
# moved sign-off's slack by up to 0.06 ns in run r17, so setup keeps 0.66 ns
# in hand for the 0.6 ns aim. Hold keeps the port ECO's margin.
set round_setup_margin 0.66
set round_hold_margin $revb_hold_margin

# The round's gate on its final layout, at the slow and fast corners
set round_setup_aim 0.6
set round_hold_aim 0.03
