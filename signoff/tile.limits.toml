# Channel tile: limits from the Braunite-TRK specification
kind = "block"
kit = "ihp-sg13g2"
cells = 160000                   # twice the corrected plan of 80,000 cells for one tile at three taps

[limits]
ir_drop_pct = 1.5                # the tile's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: the tile's one clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.145
uncertainty_ns = [0.05, 0.245]

# Scan shift: the core clock port carries scan_clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at the RTL freeze: the tile's die at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 2960000
