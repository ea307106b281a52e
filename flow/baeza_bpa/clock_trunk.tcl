source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set ::trunk_buffer [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set root [[$block findBTerm clk] getNet]
set ::trunk_insts {}
set ::trunk_nets {}

# buffers at the given points in um, each driving the next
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
    set net [odb::dbNet_create $block ${name}_${index}_X]
    [$inst findITerm X] connect $net
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $net
    incr index
  }
  return $net
}

# points spaced evenly along a path of straight legs, the start excluded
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
if {[llength $partition_pins] != 4} {
  utl::error FLW 920 "clk reaches [llength $partition_pins] partition clock pins, not 4"
}

# trunk from the corner pin, north in the west margin and east along the spine
set entry [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $::top_dbu}]
set entry_y [expr {[$entry yMax] / double($::top_dbu) + 5.0}]
set centre_x [expr {$::top_width / 2.0}]
set centre_y $::top_spine_centre
set trunk [chain $root clk_entry [list [list $entry_x $entry_y]]]
set trunk [chain $trunk clk_trunk [path [list [list $entry_x $entry_y] [list $entry_x $centre_y] [list $centre_x $centre_y]]]]

# The H and the spine's own tree each start from a buffer of their own at the
# centre, so that the tree step can delay either branch to balance them.
set h_root [chain $trunk clk_h_root [list [list [expr {$centre_x - 10.0}] [expr {$centre_y - 10.0}]]]]
set own_root [chain $trunk clk_own [list [list [expr {$centre_x + 10.0}] [expr {$centre_y + 10.0}]]]]

# H: equal arms west and east, then north and south to each partition's clock pin
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
  dict set pin_row $name [expr {[$box yMin] >= $::top_spine_north * $::top_dbu - 1 ? "north" : "south"}]
  dict set pin_term $name $iterm
}
foreach side {west east} {
  set names [lsort [lmap name [dict keys $pin_x] {
    expr {($side eq "west") == ([dict get $pin_x $name] < $centre_x) ? $name : [continue]}
  }]]
  if {[llength $names] != 2} { utl::error FLW 921 "expected two partition clock pins on the $side side" }
  set x [expr {([dict get $pin_x [lindex $names 0]] + [dict get $pin_x [lindex $names 1]]) / 2.0}]
  set arm [chain $h_root clk_h_$side [path [list [list $centre_x $centre_y] [list $x $centre_y]]]]
  foreach name $names {
    set row [dict get $pin_row $name]
    set y [expr {$row eq "north" ? $::top_spine_north - 10.0 : $::top_spine_south + 10.0}]
    set leaf [chain $arm clk_h_${side}_$row [path [list [list $x $centre_y] [list $x $y]]]]
    [dict get $pin_term $name] connect $leaf
  }
}

# The spine's own sinks are split into columns, each behind a tap at its
# centre. A binary H from the own root reaches every tap through the same
# wire length and the same number of buffers, and the tree builder then makes
# a shallow tree under each tap.
set columns $::env(TOP_OWN_TAPS)
set own_y [expr {$centre_y - 20.0}]
set nodes [list [list $own_root $centre_x [expr {$::top_width / 2.0}]]]
for {set level 0} {(1 << $level) < $columns} {incr level} {
  set next {}
  foreach node $nodes {
    lassign $node net x half
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $half / 2.0}]
      set name clk_own_${level}_[llength $next]
      lappend next [list [chain $net $name [path [list [list $x $own_y] [list $child_x $own_y]]]] $child_x [expr {$half / 2.0}]]
    }
  }
  set nodes $next
}
set taps {}
foreach node $nodes {
  lassign $node net x half
  lappend taps [list $net [expr {$x - $half}] [expr {$x + $half}]]
}

# Own sinks that the placer left outside the spine (port registers beside
# pins in the margins and the channel) would hang on a column tap up to
# 1.3 mm away. Those within 300 um of a group's first member form one group,
# and each group gets a chain of its own from the own root, through the
# corridor (the central channel or a side margin) that gives the shortest
# path without crossing a partition, ending in a tap beside the group.
set spine_sinks {}
set outer_groups {}
foreach iterm $own_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}]
  if {$y >= $::top_spine_south && $y <= $::top_spine_north} {
    lappend spine_sinks $iterm
    continue
  }
  set found -1
  for {set index 0} {$index < [llength $outer_groups]} {incr index} {
    lassign [lindex $outer_groups $index] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= 300.0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend outer_groups [list $x $y [list $iterm]]
  } else {
    set group [lindex $outer_groups $found]
    lset outer_groups $found 2 [concat [lindex $group 2] [list $iterm]]
  }
}
set own_sinks $spine_sinks
set outer_west [expr {$::top_west / 2.0}]
set outer_east [expr {$::top_width - $::top_west / 2.0}]
set outer_channel [expr {($::top_channel_west + $::top_channel_east) / 2.0}]
set outer_south [expr {$::top_south / 2.0}]
set north_row_top [expr {$::top_spine_north + $::top_partition_height}]
set outer_north [expr {($north_row_top + $::top_height) / 2.0}]
set outer_index 0
set outer_nets {}
foreach group $outer_groups {
  set sinks [lindex $group 2]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}]
  }
  set sink_x [expr {$sum_x / [llength $sinks]}]
  set sink_y [expr {$sum_y / [llength $sinks]}]
  # the horizontal leg runs in the south or north margin, or at the group's
  # own height when the corridor is the margin column that holds the group
  set edge_y [expr {$sink_y < $::top_spine_south ? $outer_south : $outer_north}]
  set best {}
  foreach corridor [list $outer_channel $outer_west $outer_east] {
    set leg_y $edge_y
    if {($corridor == $outer_west && $sink_x < $::top_west) ||
        ($corridor == $outer_east && $sink_x > $::top_width - $::top_west) ||
        ($corridor == $outer_channel && $sink_x >= $::top_channel_west && $sink_x <= $::top_channel_east) ||
        $sink_y < $::top_south || $sink_y > $north_row_top} {
      set leg_y $sink_y
    }
    set corners [list [list $centre_x $own_y] [list $corridor $own_y] [list $corridor $leg_y] \
                      [list $sink_x $leg_y] [list $sink_x $sink_y]]
    set length 0.0
    set kept [list [lindex $corners 0]]
    foreach corner [lrange $corners 1 end] {
      lassign [lindex $kept end] x0 y0
      lassign $corner x1 y1
      set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$step < 1.0} continue
      set length [expr {$length + $step}]
      lappend kept $corner
    }
    if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $kept] }
  }
  set first [llength $::trunk_nets]
  set tap [chain $own_root clk_outer_[incr outer_index] [path [lindex $best 1]]]
  lappend outer_nets {*}[lrange $::trunk_nets $first end]
  foreach iterm $sinks { $iterm connect $tap }
  lappend taps [list $tap outer outer]
  utl::info FLW 924 [format "own sinks outside the spine: %d at (%.1f, %.1f) um on a chain of %.0f um" \
    [llength $sinks] $sink_x $sink_y [lindex $best 0]]
}

foreach iterm $own_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
  foreach tap $taps {
    lassign $tap net low high
    if {$low ne "outer" && $x >= $low && $x < $high} {
      $iterm connect $net
      break
    }
  }
  if {[$iterm getNet] eq "NULL"} { utl::error FLW 923 "[[$iterm getInst] getName] lies in no column of the own tree" }
}
set tap_nets [lmap tap $taps {[lindex $tap 0] getName}]
set ::env(TOP_OWN_TAP_CELLS) [lmap net $tap_nets {string range $net 0 end-2}]
set ::env(TOP_H_ROOT) clk_h_root_0
set ::env(TOP_OWN_ROOT) clk_own_0

# reg_clk: a trunk from its pin to each group of its registers, ending in a
# tap there. The placer leaves some of them in the margins and channels next
# to the register pins, so registers within 300 um of a group's first member
# form one group. The trunk keeps to the south margin, and reaches the spine
# through the central channel or the east margin, since it cannot cross a
# partition.
set register_net [[$block findBTerm reg_clk] getNet]
set groups {}
foreach iterm [$register_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}]
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= 300.0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list $x $y [list $iterm]]
  } else {
    set group [lindex $groups $found]
    lset groups $found 2 [concat [lindex $group 2] [list $iterm]]
  }
  $iterm disconnect
}
set entry [lindex [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBoxes] 0]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $::top_dbu}]
set entry_y [expr {[$entry yMax] / double($::top_dbu) + 5.0}]
set register_trunk [chain $register_net reg_clk_entry [list [list $entry_x $entry_y]]]
set channel_x [expr {($::top_channel_west + $::top_channel_east) / 2.0}]
set margin_x [expr {$::top_width - $::top_west / 2.0}]

# The entry buffer would drive one chain a group, over the fanout limit of 8,
# so the groups hang on splitters beside it, eight groups to each.
set heads {}
for {set batch 0} {$batch * 8 < [llength $groups]} {incr batch} {
  lappend heads [chain $register_trunk reg_clk_split_$batch [list [list [expr {$entry_x - 15.0 * $batch}] $entry_y]]]
}
set register_taps {}
set index 0
foreach group $groups {
  set head [lindex $heads [expr {$index / 8}]]
  set sinks [lindex $group 2]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}]
  }
  set sink_x [expr {$sum_x / [llength $sinks]}]
  set sink_y [expr {$sum_y / [llength $sinks]}]
  if {$sink_y < $::top_south} {
    set legs [list [list $entry_x $entry_y] [list $sink_x $entry_y] [list $sink_x $sink_y]]
  } else {
    set corridor [expr {abs($entry_x - $channel_x) + abs($channel_x - $sink_x) <
                        abs($entry_x - $margin_x) + abs($margin_x - $sink_x) ? $channel_x : $margin_x}]
    set legs [list [list $entry_x $entry_y] [list $corridor $entry_y] [list $corridor $sink_y] [list $sink_x $sink_y]]
  }
  set tap [chain $head reg_clk_[incr index] [path $legs]]
  foreach iterm $sinks { $iterm connect $tap }
  lappend register_taps $tap
}
set ::env(TOP_REGISTER_TAP_CELLS) [lmap tap $register_taps {string range [$tap getName] 0 end-2}]

# twice the minimum width and spacing on the trunks and both H; the outer
# chains keep the default rule, since two of them share the central channel's
# south end with the register port's pins, where global route had no track
# to spare once they were wide (GRT-0232 in a trial)
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4 TopMetal1 3.28} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
foreach net [concat [list $root] $::trunk_nets] {
  if {[$net getName] ni $tap_nets && $net ni $outer_nets} { assign_ndr -ndr clock_trunk -net [$net getName] }
  $net setSigType CLOCK
}
detailed_placement
foreach inst $::trunk_insts { $inst setPlacementStatus FIRM }

# the tree builder serves the columns and the reg_clk taps
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets [lmap tap $register_taps {$tap getName}]] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets]
utl::info FLW 922 "trunk and both H: [llength $::trunk_insts] buffers, [llength $tap_nets] columns"
