# setup repair on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the cells that repair added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
