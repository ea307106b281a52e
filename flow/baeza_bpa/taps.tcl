# supply taps on TopMetal2: three on the north edge and two on the south edge for each rail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set size [expr {int($::env(TOP_TAP_SIZE) * $dbu)}]
set step [expr {int($::env(TOP_TAP_STEP) * $dbu)}]
set clearance [expr {5 * $dbu}]

set taps {}
foreach {edge sixths} {north 1 north 3 north 5 south 2 south 4} {
  set x [expr {$width * $sixths / 6}]
  lappend taps [list VDD $edge $x] [list VSS $edge [expr {$x + $step}]]
}

# pdngen makes pins where straps and rails meet the die edge; the taps are the only supply pins
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  }
}

proc straps {net} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend found $box }
    }
  }
  return $found
}

proc top_layer_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [[$via getTopLayer] getName]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# Each tap runs as a stub across the partition row and into the spine, to its
# rail's first strap there, and the other rail's straps are cut around the stub.
# Stubs that ended on the edge strap fed the die only through the margins, and
# the spine dropped by 92%, since sign-off's IR model joins a partition's straps
# only through the partition itself.
source $::env(FLOW_DIR)/outline.tcl
set depth [expr {$::env(TOP_TAP_DEPTH) * $dbu}]
set spine_north [expr {$::top_spine_north * $dbu}]
set spine_south [expr {$::top_spine_south * $dbu}]
set row_north [expr {($::top_spine_north + $::top_partition_height) * $dbu}]
set row_south [expr {$::top_south * $dbu}]
foreach tap $taps {
  lassign $tap net edge x
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set x1 [expr {$x - $size / 2}]
  set x2 [expr {$x1 + $size}]

  # An outer stub with no tap of the other rail beyond it stops on its rail's
  # first strap over the partition row. Cut across the row, the other rail's
  # straps beyond it would reach a tap only through the partitions' Metal1
  # rails, which the flat IR check read at 145% of the DC limit.
  set beyond 0
  foreach entry $taps {
    lassign $entry other_net other_edge other_x
    if {$other_net ne $other || $other_edge ne $edge} continue
    if {($net eq "VDD" && $other_x < $x) || ($net eq "VSS" && $other_x > $x)} { set beyond 1 }
  }

  set reach {}
  foreach box [straps $net] {
    if {[$box xMin] > $x1 || [$box xMax] < $x2} continue
    if {$beyond} {
      if {$edge eq "north" && [$box yMin] <= $spine_north - $depth && ($reach eq "" || [$box yMin] > $reach)} { set reach [$box yMin] }
      if {$edge eq "south" && [$box yMax] >= $spine_south + $depth && ($reach eq "" || [$box yMax] < $reach)} { set reach [$box yMax] }
    } else {
      if {$edge eq "north" && [$box yMax] <= $row_north && ($reach eq "" || [$box yMin] > $reach)} { set reach [$box yMin] }
      if {$edge eq "south" && [$box yMin] >= $row_south && ($reach eq "" || [$box yMax] < $reach)} { set reach [$box yMax] }
    }
  }
  if {$reach eq ""} { utl::error FLW 910 "no $net strap in the spine below the tap at x [expr {$x / $dbu}]" }
  if {$edge eq "north"} {
    set y1 $reach
    set y2 $height
  } else {
    set y1 0
    set y2 $reach
  }

  # the cut also clears the pin square, which can reach past a nearby strap
  set cut_y1 [expr {$edge eq "north" ? min($y1, $height - $size) : $y1}]
  set cut_y2 [expr {$edge eq "south" ? max($y2, $size) : $y2}]
  set gap_x1 [expr {$x1 - $clearance}]
  set gap_x2 [expr {$x2 + $clearance}]
  foreach box [straps $other] {
    if {![overlaps $box $gap_x1 [expr {$cut_y1 - $clearance}] $gap_x2 [expr {$cut_y2 + $clearance}]]} continue
    set wire [$box getSWire]
    set pieces [list [list [$box xMin] $gap_x1] [list $gap_x2 [$box xMax]]]
    set bottom [$box yMin]
    set top [$box yMax]
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      lassign $piece left right
      if {$right - $left > $clearance} {
        odb::dbSBox_create $wire $layer $left $bottom $right $top $shape
      }
    }
    foreach via [$wire getWires] {
      if {[$via isVia] && [top_layer_of $via] eq "TopMetal2" && [overlaps $via $gap_x1 $bottom $gap_x2 $top]} {
        odb::dbSBox_destroy $via
      }
    }
  }

  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE

  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create [$block findNet $net] $net]
    $term setIoType INOUT
    $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  if {$edge eq "north"} {
    odb::dbBox_create $pin $layer $x1 [expr {$height - $size}] $x2 $height
  } else {
    odb::dbBox_create $pin $layer $x1 0 $x2 $size
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 911 "$net tap on the $edge edge at x [expr {$x / double($dbu)}] um"
}

source $::env(FLOW_DIR)/strap_ends.tcl
