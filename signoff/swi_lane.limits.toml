# Rorqual-SWI lane partition: the specification's limits.
# Port budgets of the partition are derived in the plan and kept with its configuration.

kind = "block"
kit = "asap7"

# Ceiling: twice the lane's planned 27,000 cells
cells = 54000

[limits]
# Share of the 3% static drop per rail; the top level holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional mode (func)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "srx_clk"
modes = ["func"]
period_ns = 1.953125
uncertainty_ns = [0.010, 0.059]

# Scan shift mode (shift)
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# Outline at the starting utilization of 64%: the frozen netlist's 2,811 um2 of
# cells with scan flops and 8,427 um2 of counter macros need a core of
# 17,560 um2; with the 0.54 um die margin on each side at the 60.53 um width
# that is a die of 60.53 x 296.44 um
[[goal]]
figure = "die_area_um2"
max = 17944
