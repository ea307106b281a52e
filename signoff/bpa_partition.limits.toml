# Baeza-BPA partition, placed four times: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 17,000 cells; ceiling at twice that
cells = 34000

[limits]
# the partition's share of the 1.6% drop at the workload's own power
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# outline at the specification's starting utilization of 52%, from the first
# scan netlist at three lanes: 2,210 by 1,108 um (2:1)
[[goal]]
figure = "die_area_um2"
max = 2460000.0
