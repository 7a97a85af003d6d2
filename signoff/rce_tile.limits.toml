# Chapala-RCE scoring tile limits
kind = "block"
kit = "asap7"

# planned 18,000 cells at the chosen band width of 36, corrected from the
# first estimate of 28,000 by trial synthesis; ceiling at twice that
cells = 36000

[limits]
# the tile's share of 3% at 1.25 times peak power (2.4% at peak)
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at the 58% utilization target: 2,927 um2 of cells and taps in the
# routed tile fill 58% of an L shape of 75 W um2 at W = 67.3 um, 80 um tall
[[goal]]
figure = "die_area_um2"
max = 5400
