# Chapala-RCE scoring tile limits
kind = "block"
kit = "asap7"

# planned 28,000 cells at a band width of 32; ceiling at twice that
cells = 56000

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
