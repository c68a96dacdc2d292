# sarp_slice: one SAR range/azimuth compression slice, base revision at 115 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 instances (the scan netlist at three multipliers measured 40,700); ceiling 62,000
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, scan shift mode: every clock port carries the 50 MHz shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# samples from the down-converter: 3.4 ns of the 119 MHz period
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0.0, 40.46]
driver = "sg13g2_buf_4"
load_ff = 10.0

# image link and its status strobes: 4.2 ns of the 119 MHz period
[[timing.port]]
name = ["img_*", "evt_*"]
modes = ["func"]
input_pct = [0.0, 49.98]
output_pct = [0.0, 49.98]
driver = "sg13g2_buf_4"
load_ff = 10.0

# pass-through DRAM return bus on the fabric clock
[[timing.port]]
name = ["pt_in*"]
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["pt_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# reference load ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# every other port in functional mode (clocks, resets, test ports): drive and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan shift: every port driven and strobed by the tester at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: 800 and 24,000 cycles with three twiddle multipliers, half as much again with two
[[goal]]
figure = "bench_multipliers"
min = 2
max = 3

[[goal]]
figure = "range_budget_used"
value = "bench_range_cycles * bench_multipliers / 2400.0"
max = 1.0

[[goal]]
figure = "azimuth_budget_used"
value = "bench_azimuth_cycles * bench_multipliers / 72000.0"
max = 1.0

# outline, fixed at RTL freeze: the frozen scan netlist and the nine SRAMs at 46% of the core,
# a 1.5:1 rectangle with its long side west to east
[[goal]]
figure = "die_area_um2"
min = 4430000
max = 4470000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52
