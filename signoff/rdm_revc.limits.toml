# Crossfield-RDM revision C: power recovery bars, on top of the block's limits
# in rdm.limits.toml
kind = "block"
kit = "ihp-sg13g2"


# Sustained workload at the typical corner: at least 15% under the 33.95 mW
# of the first implementation of revision C
[[goal]]
figure = "power_mw"
max = 28.8

# No standard-cell area is bought for power: at most the first implementation's
[[goal]]
figure = "cell_area_um2"
max = 1010710.0
