source $::env(PROJECT_ROOT)/flow/bpa_partition/clock_balance.tcl

# gated branches against the free tree
read_sdc $::env(PARTITION_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_balance::run clk 0.12 6

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree is balanced.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_CONSTRAINTS)

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
