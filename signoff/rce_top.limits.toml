# Chapala-RCE top limits
kind = "block"
kit = "asap7"

# planned 88,000 cells of the top's own, corrected from the first estimate
# of 18,000 by trial synthesis; ceiling at twice that
cells = 176000

[limits]
# the top's share of 3% at 1.25 times peak power (2.4% at peak)
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# assumed SRAM power, an estimate
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0, fakeram7_64x256 = 4.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "m_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# sustained workload: mean cycles per segment at 16 candidates, (2 x 108 + B) / 2
# at the chosen band width B of 36
[[goal]]
figure = "bench_segment_cycles"
max = 126

# outline: four tiles of 67.3 um at 58% utilization and three 8.2 um
# channels, by two 80 um tiles and a spine that keeps the top's cells at
# the row use of the first routed top
[[goal]]
figure = "die_area_um2"
max = 80500
