source [file join [file dirname [info script]] test_free.tcl]

# scan flops go in before the floorplan, because scan_replace fails once the
# power grid exists; chains 8 and 9 are stitched later
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace
