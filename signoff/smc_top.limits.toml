kind = "block"
kit = "asap7"

# the size check allows 1.5 times this, which is 64,000, twice the estimate of 32,000 cells
cells = 42667

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the peak workload, shared as 2.0% in the top and 0.4% in a tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# scan shift at 100 MHz on both scanned clocks
[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite at half the core clock
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.030]

# external delays, from the mean clock arrival at the registers
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["home_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["quad_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.860]
output_ns = [0.0, 0.860]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: share of quadrant-link cycles that carry a probe, against one probe per link
# per cycle at 48 entries or more, and in proportion to the entries below that
[[goal]]
figure = "link_rate_vs_entries"
value = "bench_link_probe_pct / min(100.0, 100.0 * bench_merge_entries / 48.0)"
min = 0.98

# latency without contention, in core_clk cycles
[[goal]]
figure = "bench_probe_latency_cycles"
max = 6

[[goal]]
figure = "bench_combine_latency_cycles"
max = 6

# the outline at the freeze of the RTL: the L in a 900 x 400 um box, the notch left to the home cluster
[[goal]]
figure = "die_area_um2"
max = 360000
