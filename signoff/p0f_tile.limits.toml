# Irenax-P0F tile: the specification's limits for one hardened tile

kind = "block"
kit  = "asap7"

# Size for the size check: twice the planned 26,000 cells
cells = 52000

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Compute clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 63.936 x 76.680 um, from 62% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 4903.0
