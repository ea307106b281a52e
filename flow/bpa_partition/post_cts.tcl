source $::env(PROJECT_ROOT)/flow/bpa_partition/clock_balance.tcl

# gated branches against the free tree
read_sdc $::env(PARTITION_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The long trunks to the clock gates and SRAM banks are routed on Metal4 and
# Metal5. With the platform's clock wire estimate the SRAM pins came out
# 0.13 ns earlier after extraction than when balanced, and with Metal4 the
# estimate showed the same order as the extracted tree.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
clock_balance::run clk 0.12 6

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree is balanced.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_CONSTRAINTS)

# extra hold margin at the SRAMs' clock pins, kept in the stages' constraints
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(PARTITION_SRAM_HOLD_MARGIN)}] $sram_clocks
utl::info FLW 930 "hold uncertainty [expr {0.05 + $::env(PARTITION_SRAM_HOLD_MARGIN)}] ns at [llength $sram_clocks] SRAM clock pins"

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
