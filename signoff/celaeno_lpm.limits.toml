# Celaeno-LPM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of 3% at 1.25x virus power (2.4% at 1x; partition 0.4%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833           # crossings and asynchronous inputs: one core_clk period

[power]
macro_mw.fakeram7_256x256 = 8.0   # the specification's per-macro power for IR; replaces the Liberty's own

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "p*"
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lookup_rate"   # lowest pipe's accepted lookups per cycle, half deep, one update per 1,000 cycles
min = 0.992

[[goal]]
figure = "bench_deep_latency_cycles"   # acceptance to rsp_valid, deep lookup without contention
max = 14

[[goal]]
figure = "die_area_um2"        # square outline from the stack of four banks with gaps, the north strip and margin
max = 123000
