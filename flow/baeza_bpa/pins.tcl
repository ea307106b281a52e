source $::env(FLOW_DIR)/outline.tcl

proc place_row {names layer edge first step} {
  set position $first
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::top_width $position] }
    }
    if {$edge eq "south"} { set size {0.3 1.0} } else { set size {1.0 0.3} }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -dictionary $names]
}

# clock and reset at the southwest corner, under the trunk in the west margin
place_row {clk rst_n} Metal2 south [expr {$::top_west / 2.0}] 14.4

# chirp input on the west edge, centred on the spine between the range-profile macros
set inputs [concat [bits s_axis_tdata*] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready]
set step 3.36
place_row $inputs Metal3 west [expr {$::top_spine_centre - $step * ([llength $inputs] - 1) / 2.0}] $step

# magnitude output on the east edge, at the same height
set outputs [concat [bits m_axis_tdata*] m_axis_tvalid m_axis_tlast m_axis_tready]
place_row $outputs Metal3 east [expr {$::top_spine_centre - $step * ([llength $outputs] - 1) / 2.0}] $step

# register port on the east half of the south edge, in the east corner, so that its
# nets run along the south and east margins and keep out of the central channel
set register [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr*] [bits reg_wdata*] reg_ack [bits reg_rdata*] reg_irq]
set step 9.6
place_row $register Metal2 south [expr {$::top_width - $::env(TOP_MARGIN_WEST) - $step * [llength $register]}] $step

# test pins inside the channel between the southern partitions
set test [concat test_mode scan_en [bits scan_in*] [bits scan_out*] bist_mode bist_done bist_fail]
set step 0.96
set centre [expr {($::top_channel_west + $::top_channel_east) / 2.0}]
place_row $test Metal2 south [expr {$centre - $step * ([llength $test] - 1) / 2.0}] $step

# every port is placed here, so the flow's pin placer must keep them
foreach term [[ord::get_db_block] getBTerms] {
  foreach pin [$term getBPins] { $pin setPlacementStatus FIRM }
}

foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![lindex [$term getFirstPinLocation] 0]} {
    utl::error FLW 901 "port [$term getName] has no place in the pin plan"
  }
}
