# LEF and one Liberty view of a corner from the placed partition, for the top's placement
set results $::env(RESULTS)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_512x32_c2_bm_bist

# one corner in each session, so that a view takes only its own delays
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
read_liberty $platform/lib/$stdcell_lib($corner).lib
read_liberty $sram/lib/${macro}_$sram_lib($corner).lib
read_db $results/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/bpa_partition_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name bpa_partition_$corner $results/bpa_partition_${corner}_placed.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $results/bpa_partition.lef
}
