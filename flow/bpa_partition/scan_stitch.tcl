# two chains stitched by location, from the scan ports that the RTL declares
set block [ord::get_db_block]

# The RTL ties scan_out low until the chains exist. Drop those tie cells so
# that each chain's last flop can drive its port.
foreach bit {0 1} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

set_dft_config -max_chains 2 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
report_dft_plan -verbose
execute_dft_plan
