kind = "block"
kit = "asap7"

# the size check allows 1.5 times this, which is 74,000, twice the estimate of 37,000 cells
cells = 49333

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the peak workload, shared as 0.4% in the tile and 2.0% in the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.030]

# the outline at the freeze of the RTL: 79.974 x 105.03 um, 68% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 8400
