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

# Each chain ends on a data flop without reset, so scan_out would be unknown
# after reset in functional mode. Gate it with scan_en, which also keeps it
# at the RTL's constant low outside shift.
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set enable_net [[$block findBTerm scan_en] getNet]
foreach bit {0 1} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set chain_net [$port getNet]
  set port_net [odb::dbNet_create $block scan_out_gated_$bit]
  $port connect $port_net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$bit]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $port_net
}

global_connect
