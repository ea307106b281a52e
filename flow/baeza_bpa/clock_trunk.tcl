# clk trunk from the southwest corner and a balanced H to the four partitions,
# built ahead of the tree that serves the spine's own sinks
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set ::trunk_buffer [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set root [[$block findBTerm clk] getNet]
set ::trunk_nets {}

# buffers at the given points, each driving the next, from a driving net
proc chain {from name points} {
  set block [ord::get_db_block]
  set net $from
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $::trunk_buffer ${name}_$index]
    $inst setLocation [expr {int($x * $::top_dbu)}] [expr {int($y * $::top_dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    [$inst findITerm X] connect $net
    lappend ::trunk_nets $net
    incr index
  }
  return $net
}

# evenly spaced points from one corner of a path to the next, excluding the start
proc path {corners} {
  set points {}
  lassign [lindex $corners 0] x0 y0
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::env(TOP_TRUNK_STEP))))}]
    for {set k 1} {$k <= $count} {incr k} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $k / double($count)}] [expr {$y0 + ($y1 - $y0) * $k / double($count)}]]
    }
    lassign $corner x0 y0
  }
  return $points
}
# split the sinks before the root net is rewired
set partition_pins {}
set own_sinks {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "bpa_partition"} {
    lappend partition_pins $iterm
  } else {
    lappend own_sinks $iterm
  }
  $iterm disconnect
}

# trunk: north in the west margin, then east along the spine to its centre
set entry [lindex [[$block findBTerm clk] getBPins] 0]
set entry_x [expr {[[lindex [$entry getBoxes] 0] xMin] / double($::top_dbu)}]
set centre_x [expr {$::top_width / 2.0}]
set trunk [chain $root clk_trunk [path [list \
  [list $entry_x 0] [list $entry_x $::top_spine_centre] [list $centre_x $::top_spine_centre]]]]

# H: equal arms west and east, then north and south to the centre of each pin edge
set west_x [expr {$::top_west + $::top_partition_width / 2.0}]
set east_x [expr {$::top_channel_east + $::top_partition_width / 2.0}]
set pin_north [expr {$::top_spine_north - 10.0}]
set pin_south [expr {$::top_spine_south + 10.0}]
foreach {side x} [list west $west_x east $east_x] {
  set arm [chain $trunk clk_h_$side [path [list [list $centre_x $::top_spine_centre] [list $x $::top_spine_centre]]]]
  foreach {row y} [list north $pin_north south $pin_south] {
    set leaf [chain $arm clk_h_${side}_$row [path [list [list $x $::top_spine_centre] [list $x $y]]]]
    foreach iterm $partition_pins {
      set box [[$iterm getInst] getBBox]
      set inside [expr {[$box xMin] < $x * $::top_dbu && [$box xMax] > $x * $::top_dbu}]
      set facing [expr {($row eq "north") == ([$box yMin] >= $::top_spine_north * $::top_dbu - 1)}]
      if {$inside && $facing} { $iterm connect $leaf }
    }
  }
}

# the spine's own sinks hang on one tap at the centre, whose tree the tree builder makes
set tap [chain $trunk clk_own [list [list $centre_x [expr {$::top_spine_centre + 20.0}]]]]
foreach iterm $own_sinks { $iterm connect $tap }
set ::clock_own_net [$tap getName]

foreach iterm $partition_pins {
  if {[$iterm getNet] eq "NULL"} { utl::error FLW 920 "[[$iterm getInst] getName]/clk is on no arm of the H" }
}

# twice the minimum width on the trunk and the H
create_ndr -name clock_trunk -width {Metal3 0.4 Metal4 0.4 Metal5 0.4 TopMetal1 3.28} -spacing {Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
foreach net $::trunk_nets {
  if {[$net getName] ne $::clock_own_net} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
foreach net $::trunk_nets { $net setSigType CLOCK }
detailed_placement
