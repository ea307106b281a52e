# The placer buffers no net that case analysis holds, and shift paths need hold
# repair, so the flow frees the test controls that the functional constraints hold.
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]

# test_mode and bist_mode change only while rst_n is asserted, so no path from them is timed
set_false_path -from [get_ports {test_mode bist_mode}]

# scan_en changes only at the 20 MHz shift rate, so its fan-out to every scan
# flop is bounded by the 50 ns shift period less the port's 40% budget
set_max_delay 30.0 -from [get_ports scan_en]

# Shift mode runs clk and reg_clk in phase from the tester, so the paths
# between them need hold repair, which the functional constraints leave out.
# With the hold exceptions taken off, hold between them is checked against the
# common rising edge, as in shift mode.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
