# Rorqual-SWI top level: the specification's limits.

kind = "block"
kit = "asap7"

# Ceiling: twice the top's own planned 36,000 cells (the eight lanes are hardened)
cells = 72000

[limits]
# Share of the 3% static drop per rail; each lane holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Functional mode (func)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.010, 0.044]

[[timing.clock]]
name = "srx*_clk"
modes = ["func"]
period_ns = 1.953125
uncertainty_ns = [0.010, 0.059]

# Scan shift mode (shift)
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# Clock inputs: driven as by the chip's clock distribution
[[timing.port]]
name = ["core_clk", "srx*_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Sensor lanes: center-aligned DDR, 330 ps setup and hold about each SRX_CLK edge at the pins
[[timing.port]]
name = ["srx*_data*", "srx*_ctl*"]
modes = ["func"]
input_ns = [0.330, 0.6465625]
against = "pin"
both_edges = true

# AXI4-Stream to the ISP, on CORE_CLK
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# AXI4-Lite, on CFG_CLK
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# Scan shift: every timed port against SCAN_CLK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port: drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one 512-pixel row step every two core cycles, and no loss at the sensor's peak
[[goal]]
figure = "bench_row_step_cycles_x100"
max = 200

[[goal]]
figure = "bench_peak_rows_lost"
max = 0

# Outline at the starting utilization of 62% in the top and 64% in each lane:
# the frozen netlist's 4,623 um2 of cells with scan flops and 92,488 um2 of
# ring and row-buffer macros need 156,631 um2 of top area, which with eight
# 60.53 x 296.44 um lanes, seven 11.18 um channels and the 35% x 40% notch
# gives a die of 584.12 x 653.79 um (bounding box)
[[goal]]
figure = "die_area_um2"
max = 381900
