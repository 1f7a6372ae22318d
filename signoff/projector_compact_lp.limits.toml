kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 4.0     # image bank estimate
macro_mw.fakeregfile_128x64 = 6.0  # correction bank estimate

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ratio_*", "sum_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_forward_entries_per_cycle"
min = 1.0

[[goal]]
figure = "bench_back_entries_per_cycle"
min = 0.85

# Outline: the slot that the accelerator's floorplan gives each slice,
# exactly 150.0 x 120.0 um.
[[goal]]
figure = "die_area_um2"
min = 17999
max = 18001

# Power on the workload at TT: at most 120 mW, 15% below the compact
# slice's 142.0 mW, through gated bank clocks and recovered logic power.
[[goal]]
figure = "power_mw"
max = 120.0
