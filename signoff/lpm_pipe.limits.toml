# Celaeno-LPM pipe partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 12000                  # twice the planned 6,000 of one partition, as corrected at first synthesis (PIVOTS 6)

[limits]
ir_drop_pct = 0.4              # the partition's share of 3% at 1.25x virus power (2.4% at 1x; top 2.0%)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeram_256x64 = 2.5  # the specification's per-macro power for IR; replaces the Liberty's own

[[goal]]
figure = "die_area_um2"        # outline at 53% utilization: eight macros and the cells over 0.53, within 2%
min = 12230
max = 12730
