# Dharwad-DFR, faster speed grade: the specification's limits.
# The same block, netlist and layout as the standard grade, with mode A 10% faster:
# 37.4 GBd, so clk_a and clk_rx at 1,168.75 MHz and clk_fec at 49/50 of that, 1,145.375 MHz.
# PLL A runs at the faster rate in mode B too, so clk_a is faster in both functional modes.
# Mode B's own clocks, scan shift and every other limit are those of the standard grade.
# ASAP7, SS 0.63 V 100 C for setup, FF for hold too, 5% OCV (the command's default) and 10% on
# the typical-only SRAM view.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; the ceiling is twice that, because synthesis
# settings alone move the count by half.
cells = 100000

[limits]
# 2% of the 0.63 V rail at the SS corner, 12.6 mV, as a share of the kit's 0.70 V supply
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each SRAM, added to the power of its own Liberty view.
[power]
macro_mw.fakeregfile_64x64 = 3.0

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
# clk_rx is the glitch-free switch output: clk_a's rate in mode A, clk_b's in mode B.
# clk_fec is 49/50 of clk_rx and timed as asynchronous; its nominal period is the bound here.
# The faster grade's periods are rounded up to 0.01 ps (855.615 and 873.077 ps), and their
# uncertainties up to 0.1 ps.

[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b"]
period_ns = 0.85562
uncertainty_ns = [0.008, 0.0257]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b"]
period_ns = 1.1429
uncertainty_ns = [0.008, 0.0343]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func_a"]
period_ns = 0.85562
uncertainty_ns = [0.008, 0.0257]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func_b"]
period_ns = 1.1429
uncertainty_ns = [0.008, 0.0343]

[[timing.clock]]
name = ["clk_fec"]
modes = ["func_a"]
period_ns = 0.87308
uncertainty_ns = [0.008, 0.0262]

[[timing.clock]]
name = ["clk_fec"]
modes = ["func_b"]
period_ns = 1.1662
uncertainty_ns = [0.008, 0.0350]

[[timing.clock]]
name = ["pclk"]
modes = ["func_a", "func_b"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, as external delay against the mean clock arrival at the port registers.

# carrier recovery, west edge, clk_rx
[[timing.port]]
name = ["rx_*"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 45.0]

# FEC decoder, east edge, clk_fec: half its nominal period (873.08 ps in mode A of this
# grade, rounded up to 0.1 ps; 1,166.18 ps in mode B, as in the standard grade). It is
# longer than the period that clk_fec is timed at.
[[timing.port]]
name = ["fec_*"]
modes = ["func_a"]
output_ns = [0.0, 0.4366]

[[timing.port]]
name = ["fec_*"]
modes = ["func_b"]
output_ns = [0.0, 0.5830]

# estimators, north edge, clk_rx
[[timing.port]]
name = ["est_*"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# APB, south edge, pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift, every timed port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: once locked, one payload word on every clk_fec cycle.
[[goal]]
figure = "bench_fec_gap_cycles"
max = 0

[[goal]]
figure = "bench_fec_words"
min = 2000

# Outline of the standard grade: 48% starting utilization, die 137.160 x 105.840 um.
[[goal]]
figure = "die_area_um2"
max = 14517.1
