# Askeaton-DMR plane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is 29,000 cells; the ceiling is twice that
cells = 58000

[limits]
# 2.5% per rail in all, shared with the top level
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

# core clock, functional mode: 155 MHz at the slow corner
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.19]

# scan shift at 40 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

# metal density after fill: the block arrives filled, because the chip's fill cannot enter it
[decks]
density = true
