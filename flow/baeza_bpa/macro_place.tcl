source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set gap $::env(TOP_SRAM_GAP)

# partitions: the north row in R0 and the south row in MX, pin edges on the spine
set slots {
  u_part0 {west north}
  u_part1 {east north}
  u_part2 {west south}
  u_part3 {east south}
}
foreach {name slot} $slots {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "bpa_partition"} {
    utl::error FLW 902 "no bpa_partition instance $name"
  }
  lassign $slot column row
  set x [expr {$column eq "west" ? $::top_west : $::top_channel_east}]
  if {$row eq "north"} {
    place_macro -macro_name $name -location [list $x $::top_spine_north] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $::top_south] -orientation MX
  }
}

# top SRAMs, sorted by how close they lie to the chirp input in the netlist
proc reach {start_terms direction limit} {
  set seen [dict create]
  set found [dict create]
  set frontier {}
  foreach term $start_terms { lappend frontier [$term getNet] }
  for {set depth 1} {$depth <= $limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set io [$iterm getIoType]
        if {$direction eq "forward" && $io ne "INPUT"} continue
        if {$direction eq "backward" && $io ne "OUTPUT"} continue
        if {[[$inst getMaster] isBlock]} {
          if {![dict exists $found [$inst getName]]} { dict set found [$inst getName] $depth }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && $direction eq "backward" || [$other isOutputSignal] && $direction eq "forward"} {
            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} { lappend srams $inst }
}
if {[llength $srams] != 4} {
  utl::error FLW 903 "expected four top SRAMs, found [llength $srams]"
}
set inputs {}
set outputs {}
foreach term [$block getBTerms] {
  if {[string match s_axis_tdata* [$term getName]]} { lappend inputs $term }
  if {[string match m_axis_tdata* [$term getName]]} { lappend outputs $term }
}
set from_input [reach $inputs forward 12]
set to_output [reach $outputs backward 12]
set ranked {}
foreach inst $srams {
  set name [$inst getName]
  set a [expr {[dict exists $from_input $name] ? [dict get $from_input $name] : 99}]
  set b [expr {[dict exists $to_output $name] ? [dict get $to_output $name] : 99}]
  lappend ranked [list [expr {$a - $b}] $name]
  utl::info FLW 904 "$name: $a levels from s_axis_tdata, $b levels to m_axis_tdata"
}
set ranked [lsort -integer -index 0 [lsort -index 1 $ranked]]
set range_buffers [lsort [list [lindex $ranked 0 1] [lindex $ranked 1 1]]]
set output_buffers [lsort [list [lindex $ranked 2 1] [lindex $ranked 3 1]]]

# each pair sits at one end of the spine, pin edges facing its centre
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_width [expr {[$sram getWidth] / double($::top_dbu)}]
set sram_height [expr {[$sram getHeight] / double($::top_dbu)}]
set east [expr {$::top_width - $::env(TOP_MARGIN_WEST) - $sram_width}]
foreach {x names} [list $::top_west $range_buffers $east $output_buffers] {
  lassign $names lower upper
  place_macro -macro_name $lower -location [list $x [expr {$::top_spine_south + $gap}]] -orientation MX
  place_macro -macro_name $upper -location [list $x [expr {$::top_spine_north - $gap - $sram_height}]] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# no cells in the gaps beside the SRAMs, which are too narrow to route into
foreach inst $srams {
  set box [$inst getBBox]
  set halo [expr {int($gap * $::top_dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

