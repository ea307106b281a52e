set results $::env(RESULTS)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist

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
read_liberty ${sram}_$sram_lib($corner).lib
read_liberty $::env(PARTITION_VIEWS)/bpa_partition_$corner.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The functional constraints, without their input drivers: a driver would be
# counted into every arc of the view, and the SoC's own drivers come on top.
set source [open $::env(PROJECT_ROOT)/constraints/baeza_bpa_func.sdc]
set constraints [open $results/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $constraints $line }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $results/views_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name baeza_bpa_$corner $results/baeza_bpa_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $results/baeza_bpa.lef
}
