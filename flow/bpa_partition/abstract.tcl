set results $::env(RESULTS)
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $results}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_512x32_c2_bm_bist

# One corner in each session. With several loaded, the fast view took the
# slow corner's clock-to-output and hid hold misses at the top.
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
read_db $results/$stage.odb

# constraints without a driver on the clock port
set ::timing_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/bpa_partition_func.sdc
  read_spef $results/6_final.spef
} else {
  # Placement-stage views let the top's CI run start without a routed
  # partition. The clock stays ideal and the wires are estimated, so every
  # figure of the top that rests on them is an estimate.
  read_sdc $::env(PROJECT_ROOT)/constraints/bpa_partition_func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
# The test controls are left free, so that the view keeps the arcs of every
# mode: the scan path into scan_in and out of scan_out through the chain's
# last AND with scan_en, and the memory test path behind bist_mode. The top
# holds them by case analysis in each of its modes.
unset_case_analysis [get_ports {scan_en bist_mode}]
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bpa_partition_$corner $views/bpa_partition_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/bpa_partition.lef
}
