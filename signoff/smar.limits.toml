# Samarinda-MAR sign-off limits, from the implementation requirements

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "tap"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture", "bist", "tap"]
uncertainty_ns = [0.05, 0.225]

# port budgets by interface
[[timing.port]]
name = ["rst_n", "cur_*", "ref_*", "vin_*", "vout_*", "out_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["trst_n", "tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput from the sustained workload
[[goal]]
figure = "bench_cycles_per_block"
max = 128

# decision loop, the largest over every bench run
[[goal]]
figure = "bench_max_decision_loop_cycles"
max = 8

# outline fixed at RTL freeze: die 2,268.0 x 1,417.5 um, 1.6:1, 54% of the core
[[goal]]
figure = "die_area_um2"
min = 3214800
max = 3215000
