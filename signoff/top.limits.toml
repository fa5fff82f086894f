# Braunite-TRK top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 100000                   # twice the corrected plan of 50,000 cells for the top's own logic

[limits]
ir_drop_pct = 1.5                # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.145
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = ["e5_clk"]
modes = ["func"]
period_ns = 16.29
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = ["e1_clk"]
modes = ["func"]
period_ns = 24.435
uncertainty_ns = [0.05, 0.734]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every flop on scan_clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West edge: front-end sample buses
[[timing.port]]
name = ["e1_data*", "e1_valid"]
modes = ["func"]
input_ns = [0.0, 9.8]

[[timing.port]]
name = ["e5a_data*", "e5a_valid", "e5b_data*", "e5b_valid"]
modes = ["func"]
input_ns = [0.0, 6.5]

# East edge: dump bus to the navigation processor
[[timing.port]]
name = ["dump_data*", "dump_valid", "dump_tag*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# North edge: APB3
[[timing.port]]
name = ["apb_paddr*", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 9.0]

# Scan shift: tester interface on every timed port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Outline at the RTL freeze: four tiles at 52% utilization, 40 um channels
[[goal]]
figure = "die_area_um2"
max = 20200000

# Throughput, latency and fixing, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_dump_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_dump_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_e1_cycles_per_sample"
max = 3.0

[[goal]]
figure = "bench_max_e5_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_fix_cycles"
max = 50000

[[goal]]
figure = "bench_fixed_satellites"
min = 16
