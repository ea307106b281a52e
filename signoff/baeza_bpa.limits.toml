# Baeza-BPA top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 13,000 cells of shared logic; ceiling at twice that
cells = 26000

[limits]
# 2% per rail at 1.25 times the peak workload's power is 1.6% at the
# workload's own power; the top holds 1.0% and the partition 0.6%
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# chirp input, range-FFT neighbour adjacent
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.1, 3.4]
output_ns = [0.0, 3.4]

# magnitude output, far fabric
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.1, 4.2]
output_ns = [0.0, 4.2]
load_ff = 25.0

# register port, 45% of its own period
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_pct = [1.0, 45.0]
output_pct = [0.0, 45.0]

# test pins in every mode, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [1.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload: at least 80% of 4 x LANES updates a cycle over a
# full window of 8192 updates a chirp
[[goal]]
figure = "sustained_update_pct"
value = "819200.0 / (4.0 * bench_lanes * bench_chirp_cycles)"
min = 80.0

# 3:2 outline around the four partitions: two partition widths, a 30 um
# channel and the side margins give 4,571 um, so the height is 3,047 um
[[goal]]
figure = "die_area_um2"
max = 13950000.0
