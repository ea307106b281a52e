include = "signoff/baeza_bpa.limits.toml"
design = "designs/baeza_bpa.json"
patience = 3

[vars]
top = "build/flowtop/results/ihp-sg13g2/baeza_bpa/base"
partition = "build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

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
sdc = ["constraints/baeza_bpa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baeza_bpa_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/baeza_bpa_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "bpa_partition"
lef = "$partition/bpa_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/bpa_partition_slow.lib", typical = "$partition/bpa_partition_typ.lib", fast = "$partition/bpa_partition_fast.lib" }

# the supply enters only at the five taps of each rail on TopMetal2, and the
# power is the peak workload's, while a column of u_part0 retires and the
# next chirp loads with every lane scattering
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal2", 762.32, 3031.66], ["TopMetal2", 2286.96, 3031.66], ["TopMetal2", 3811.60, 3031.66], ["TopMetal2", 1524.64, 15.00], ["TopMetal2", 3049.28, 15.00]]
sources.VSS = [["TopMetal2", 862.32, 3031.66], ["TopMetal2", 2386.96, 3031.66], ["TopMetal2", 3911.60, 3031.66], ["TopMetal2", 1624.64, 15.00], ["TopMetal2", 3149.28, 15.00]]

# chains 8 and 9 are stitched on the placed database, from the RTL's scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run in the flow, after synthesis"

# chain 9 passes from clk to reg_clk and back
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of chain 9, each holding the earlier domain's bit for half a shift cycle"

# register port between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.irq", "u_reg_port.ack_level", "u_reg_port.request"]
reason = "request, acknowledge and interrupt levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
reason = "asserted asynchronously and released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_reg_port.u_core_ready_sync.stage1", "u_reg_port.u_core_ready_sync.stage2"]
reason = "asserted asynchronously and released through the clk reset synchronizer, and through a reg_clk one in the register port; there reg_ack is the one register that samples that synchronizer, the request flag clears from reg_ack and the read data load without it, so an access that meets the assertion is either acknowledged and not repeated, or not acknowledged and carried out once more after the release (tb/reg_port_reset_tb.sv)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "held by the handshake while the request is high, and taken on clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "held while the acknowledge level is high, and taken on reg_clk only once the synchronized acknowledge is seen"

# no register has writable bits above bit 25
[[allow]]
what = "unread_input"
names = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31:26 of every register are reserved, read as zero and ignored on write"
