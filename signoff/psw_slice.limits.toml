# Narita-PSW slice, the hardened partition placed four times: the specification's limits.
# Its port budgets follow the top floorplan and stand in the slice's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the slice estimate of 16,000 cells at 128 absolute-difference units

[limits]
ir_drop_pct = 1.5              # the slice's share of the 3% static drop; the top holds the other 1.5%

[routing]
top_layer = "Metal5"           # slice signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # slice grid on Metal5 and TopMetal1

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Each slice's coarse-to-fine chain: 1,840 cycles a block, from the top-level bench's FIGURE line.
[[goal]]
figure = "bench_slice_cycles_per_block"
max = 1840

# Outline at RTL freeze: the slice that 52% utilization gives to its routed design.
# The frozen slice routed at 54.5% on 1.62 mm2; at 52% it needs about 1.70 mm2.
[[goal]]
figure = "die_area_um2"
max = 1730000
