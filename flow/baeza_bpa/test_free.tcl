# The placer buffers no net that case analysis holds, and shift paths need hold
# repair, so the flow frees the test controls that the functional constraints hold.
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]

# test_mode and bist_mode change only while rst_n is asserted, so no path from them is timed
set_false_path -from [get_ports {test_mode bist_mode}]
