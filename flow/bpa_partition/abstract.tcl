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
# The abstract that write_abstract_lef gives states no antenna areas, so the
# top's router, its antenna repair and sign-off's antenna check would see no
# gate behind a partition input, and a long top wire into the pin would pass
# them while the gate inside is charged (the strict deck found 259.5 at one).
# Each input pin gets the gate area that its net reaches inside the
# partition, summed from the cells' and the SRAM's LEF.
proc lef_gate_areas {files} {
  set areas [dict create]
  foreach file $files {
    set fh [open $file]
    set macro ""
    set pin ""
    while {[gets $fh line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA {
          set key $macro/$pin
          set area [lindex $words 1]
          if {[dict exists $areas $key]} { set area [expr {$area + [dict get $areas $key]}] }
          dict set areas $key $area
        }
      }
    }
    close $fh
  }
  if {[dict size $areas] == 0} { error "no ANTENNAGATEAREA in $files" }
  return $areas
}

proc add_input_gate_areas {raw lef} {
  global platform sram macro
  set areas [lef_gate_areas [list $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef]]
  set pin_area [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set total 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set key [[$iterm getInst] getMaster]
      set key [$key getName]/[[$iterm getMTerm] getName]
      if {[dict exists $areas $key]} { set total [expr {$total + [dict get $areas $key]}] }
    }
    if {$total > 0} { dict set pin_area [$bterm getName] $total }
  }
  if {[dict size $pin_area] == 0} { error "no input pin reaches a gate" }
  set in [open $raw]
  set out [open $lef w]
  set pin ""
  set written 0
  while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^  PIN (\S+)$} $line -> name]} { set pin $name }
    if {$line eq "    DIRECTION INPUT ;" && [dict exists $pin_area $pin]} {
      puts $out "    ANTENNAMODEL OXIDE1 ;"
      puts $out [format "      ANTENNAGATEAREA %.4f LAYER Metal2 ;" [dict get $pin_area $pin]]
      incr written
    }
  }
  close $in
  close $out
  if {$written != [dict size $pin_area]} {
    error "gate areas for [dict size $pin_area] input pins, but $written written into the abstract"
  }
  utl::info FLW 960 "gate areas written on $written partition inputs"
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
  write_abstract_lef -bloat_occupied_layers $views/bpa_partition.lef.raw
  add_input_gate_areas $views/bpa_partition.lef.raw $views/bpa_partition.lef
  file delete $views/bpa_partition.lef.raw
}
