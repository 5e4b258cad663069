kind = "block"
kit = "asap7"
# twice the planned size of 140,000 cells, corrected from the first synthesis (about 50,000 estimated)
cells = 280000

[limits]
ir_drop_pct = 3.0

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_128x64 = 3.0, fakeram7_256x32 = 3.0, fakeram7_256x34 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "div2_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "div4_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# converter, west
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# stream, east
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite, north
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained analysis bank rate with eight window units
[[goal]]
figure = "bench_bank_msps"
min = 499.0

# outline at RTL freeze: a 1.6:1 die from 52% starting utilization of the frozen netlist with its scan
# flip-flops (18,976 um2 of cells and 2,923 um2 of macros), core rows on a 2.16 um grid, 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 44300.0
