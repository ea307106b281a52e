set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_512x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
read_db $results/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/bpa_partition_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "== setup, slow corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "== hold, fast corner (no clock tree yet)"
report_worst_slack -min -digits 3
puts "== checks"
check_setup -verbose
report_design_area

# cells by kind
set block [ord::get_db_block]
set counts [dict create logic 0 buffer 0 flop 0 tie 0 macro 0 gate 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    dict incr counts buffer
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    dict incr counts flop
  } elseif {[regexp {^sg13g2_tie} $master]} {
    dict incr counts tie
  } elseif {[regexp {^sg13g2_(fill|decap)} $master]} {
    continue
  } elseif {[regexp {gcp} $master]} {
    dict incr counts gate
  } else {
    dict incr counts logic
  }
}
puts "== cells"
dict for {kind count} $counts {
  puts [format "%-8s %6d" $kind $count]
}

puts "== worst paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# DEF for the snapshot
write_def $results/3_place.def
