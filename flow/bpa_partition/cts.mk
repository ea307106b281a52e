# clock tree
# The kit's fanout limit of 8 binds the tree's own buffers too. A buffer
# every 200 um gave 1.85 ns of derated insertion, against 2.28 ns at 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# post-tree balancing and repair
# The stock repair after the tree runs before the port budgets follow the
# tree, so post_cts.tcl reads the constraints again and repairs itself.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_DIR)/post_cts.tcl
export PARTITION_CONSTRAINTS = $(SDC_FILE)

# Hold into the SRAMs' data pins lost 0.106 ns between the repair at global
# route (+0.113 ns) and sign-off's extraction (+0.007 ns), so repair aims
# 0.15 ns higher there (post_cts.tcl). A margin of 0.25 ns everywhere took
# 6,468 hold buffers, against 666 at 0.12 ns.
export HOLD_SLACK_MARGIN = 0.12
export PARTITION_SRAM_HOLD_MARGIN = 0.15
