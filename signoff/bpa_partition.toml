include = "signoff/bpa_partition.limits.toml"
design = "designs/bpa_partition.json"

[vars]
partition = "build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base"

[files]
synth = "$partition/1_2_yosys.v"
odb = "$partition/6_final.odb"
gds = "$partition/6_final.gds"

# The kit's main DRC rules only, as a release over 10,000 cells runs them.
# The extra rules take hours on this die (over 90 minutes of one deck run on
# the partition alone); they are run on their own, as runs/ records.
# The kit's recommended rule TM2.bR (TopMetal2 space beside a line wider than
# 5.0 um) is not among the main rules, and runs as an own deck.
[decks]
extra_rules = false
own = ["signoff/decks/tm2_wide_space.drc"]

[[mode]]
name = "func"
sdc = ["constraints/bpa_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpa_partition_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bpa_partition_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's single-port macros, only for the top bench that tests the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Every data port is registered on both sides of the boundary, so the top
# and the partition split the period, 40% outside and 60% inside each way.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [1.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# peak workload of the top bench, while this copy retires a column and the
# next chirp loads with every lane scattering
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# the chains are stitched on the placed database, from the RTL's scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run in the flow, after synthesis"

[[extra_bench]]
top = "bpa_partition_tb"
files = ["tb/bpa_partition_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=11", "+test=pitch +seed=2", "+test=burst +seed=3", "+test=reset +seed=4", "+test=banks +seed=5", "+test=banks +seed=14"]
