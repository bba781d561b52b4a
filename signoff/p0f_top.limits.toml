# Irenax-P0F top: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# Size for the size check: twice the planned 17,000 cells of the top's own logic
cells = 34000

[limits]
ir_drop_pct = 2.0                   # the top grid's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_128x64 = 3.0

# Compute clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, compute clock divided by two
[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = ["clk", "axi_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Strip planes, from the front-end aggregator across the die
[[timing.port]]
name      = ["strip_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Calorimeter clusters
[[timing.port]]
name      = ["clus_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Trigger word
[[timing.port]]
name      = ["trig_*"]
modes     = ["func"]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# AXI4-Lite, against axi_clk
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Throughput: one event accepted every 16 cycles, from the workload run
[[goal]]
figure = "bench_event_interval_cycles"
max    = 16.0

# Outline at RTL freeze: 283.824 x 214.920 um, two rows of four tiles around
# the feeder band
[[goal]]
figure = "die_area_um2"
max    = 61000.0
