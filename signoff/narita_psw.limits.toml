# Narita-PSW top level: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the top's own estimate of 15,000 cells; the slices are hardened blocks

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop; the slice holds the other 1.5%

[routing]
top_layer = "TopMetal1"        # top signals up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 carries the top's power

# Clocks, by mode: the core clock is timed at 115 MHz in func and bist, scan shift at 25 MHz on the same port.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets in func and bist, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["src_*", "res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["wb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Test pins in every mode, and every port in shift: 40% of the clock's period, the ring's ratio.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and BIST time, from the top-level bench's FIGURE lines.
[[goal]]
figure = "bench_cycles_per_block"
max = 460

[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Outline at RTL freeze: the die that 52% utilization gives to the routed design, slices included.
# The frozen design routed at 55.4% in the band and 54.5% in the slices on a die of 9.65 mm2;
# at 52% in both, with the outline twice as wide as tall, it needs about 10.1 mm2.
[[goal]]
figure = "die_area_um2"
max = 10300000
