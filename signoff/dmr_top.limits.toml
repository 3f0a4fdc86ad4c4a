# Askeaton-DMR top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top level's own logic is 17,000 cells; the ceiling is twice that
cells = 34000

[limits]
# 2.5% per rail in all, shared with the plane partitions
ir_drop_pct = 1.0

# signals stop at TopMetal1; only the clock trunks and the grid use TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "map_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

# scan shift at 40 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

# west: pixel interface, referenced to the core tree's mean insertion delay
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# north: map stream
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# south: configuration ring, timed at its pins
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "pin"

# every port in scan shift; the chip's test logic shares the balanced core tree
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# sustained workload at two lanes: one 2,560-pixel line in 1,280 cycles (2560 x 1440 at 60 Hz)
[[goal]]
figure = "bench_line_cycles"
max = 1280

# pixel in to corrected pixel out
[[goal]]
figure = "bench_latency_cycles"
max = 14

# die within the 7 mm2 allowed
[[goal]]
figure = "die_area_um2"
max = 7000000

# metal density after fill: the block arrives filled, because the chip's fill cannot enter it
[decks]
density = true
