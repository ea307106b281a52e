# TopMetal1 strap ends onto TopMetal2
# pdngen ends the margin straps beside the partition rows, short of the next
# TopMetal2 strap of their rail. A Metal1 rail then joined each loose end to a
# strap fed elsewhere, and the flat IR check read such a rail at 95.2% of the DC
# limit. Each loose end is drawn on to the nearest TopMetal2 strap of its rail
# within one strap pitch and joined there by a TopVia2, unless that would come
# near a partition or the other rail. A segment that reaches no TopMetal2 at
# all is taken out with the via stacks under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set joined [expr {int(10 * $dbu)}]
set reach [expr {int($::env(TOP_TM2_PITCH) * $dbu)}]
set clearance [expr {int(2 * $dbu)}]

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc touches {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax2 + $gap > $bx1 && $bx2 + $gap > $ax1 && $ay2 + $gap > $by1 && $by2 + $gap > $ay1}
}

proc via_top {shape} {
  set via [$shape getBlockVia]
  if {$via eq "NULL"} { set via [$shape getTechVia] }
  return [[$via getTopLayer] getName]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpa_partition"} { lappend partitions [box_of [$inst getBBox]] }
}

set extended 0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set blocked $partitions
  foreach wire [$other getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $tm1} { lappend blocked [box_of $shape] }
    }
  }

  set segments {}
  set straps {}
  set joins {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        if {[via_top $shape] eq "TopMetal2"} { lappend joins $shape }
      } elseif {[$shape getTechLayer] eq $tm1} {
        if {[$shape getDY] > [$shape getDX]} { lappend segments $shape }
      } elseif {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [box_of $shape]
      }
    }
  }

  foreach segment $segments {
    lassign [box_of $segment] x1 y1 x2 y2
    set wire [$segment getSWire]
    set vias {}
    foreach join $joins {
      if {[touches [box_of $join] [list $x1 $y1 $x2 $y2] 0]} { lappend vias $join }
    }

    foreach end {south north} {
      set loose 1
      foreach via $vias {
        if {$end eq "south" && [$via yMin] - $y1 < $joined || $end eq "north" && $y2 - [$via yMax] < $joined} { set loose 0 }
      }
      if {!$loose} continue

      # the nearest strap of the rail wholly beyond the end, across the segment
      set target {}
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx1 > $x1 || $sx2 < $x2} continue
        if {$end eq "south" && $sy2 <= $y1 && $y1 - $sy1 <= $reach && ($target eq "" || $sy1 > [lindex $target 1])} { set target $strap }
        if {$end eq "north" && $sy1 >= $y2 && $sy2 - $y2 <= $reach && ($target eq "" || $sy1 < [lindex $target 1])} { set target $strap }
      }
      if {$target eq ""} continue
      lassign $target sx1 sy1 sx2 sy2
      set piece [expr {$end eq "south" ? [list $x1 $sy1 $x2 $y1] : [list $x1 $y2 $x2 $sy2]}]
      set clear 1
      foreach box $blocked {
        if {[touches $piece $box $clearance]} { set clear 0 }
      }
      if {!$clear} continue

      # a TopVia2 of the same size elsewhere on the rail, else one made from
      # the rows of a via as tall and the columns of a via as wide
      set model ""
      set wide ""
      set tall ""
      foreach join $joins {
        set via [$join getBlockVia]
        if {$via eq "NULL"} continue
        if {[$join getDX] == $x2 - $x1 && [$join getDY] == $sy2 - $sy1} { set model $via; break }
        if {[$join getDX] == $x2 - $x1} { set wide $via }
        if {[$join getDY] == $sy2 - $sy1} { set tall $via }
      }
      if {$model eq "" && $wide ne "" && $tall ne ""} {
        set name [format "%s_%d_%d" [$wide getName] [expr {$x2 - $x1}] [expr {$sy2 - $sy1}]]
        set model [$block findVia $name]
        if {$model eq "NULL"} {
          set params [$tall getViaParams]
          set across [$wide getViaParams]
          $params setNumCutCols [$across getNumCutCols]
          $params setXCutSpacing [$across getXCutSpacing]
          $params setXBottomEnclosure [$across getXBottomEnclosure]
          $params setXTopEnclosure [$across getXTopEnclosure]
          set model [odb::dbVia_create $block $name]
          $model setViaGenerateRule [$wide getViaGenerateRule]
          $model setViaParams $params
        }
      }
      if {$model eq ""} {
        utl::error FLW 920 [format "%s TopMetal1 strap at x %.2f: no TopVia2 of %.2f by %.2f um to copy" \
          $net_name [expr {$x1 / double($dbu)}] [expr {($x2 - $x1) / double($dbu)}] [expr {($sy2 - $sy1) / double($dbu)}]]
      }

      set shape_type [$segment getWireShapeType]
      odb::dbSBox_destroy $segment
      if {$end eq "south"} { set y1 $sy1 } else { set y2 $sy2 }
      set segment [odb::dbSBox_create $wire $tm1 $x1 $y1 $x2 $y2 $shape_type]
      set via [odb::dbSBox_create $wire $model [expr {($x1 + $x2) / 2}] [expr {($sy1 + $sy2) / 2}] $shape_type]
      if {[box_of $via] ne [list $x1 $sy1 $x2 $sy2]} {
        utl::error FLW 921 "TopVia2 on $net_name at x [expr {$x1 / double($dbu)}] lands at [box_of $via]"
      }
      lappend vias $via
      lappend joins $via
      incr extended
      utl::info FLW 922 [format "%s TopMetal1 strap at x %.2f drawn %s to TopMetal2 at y %.2f" \
        $net_name [expr {$x1 / double($dbu)}] $end [expr {($sy1 + $sy2) / 2.0 / $dbu}]]
    }

    # a segment with no TopVia2 only ties Metal1 rails together
    if {[llength $vias] == 0} {
      odb::dbSBox_destroy $segment
      foreach stack_wire [$net getSWires] {
        foreach shape [$stack_wire getWires] {
          lassign [box_of $shape] sx1 sy1 sx2 sy2
          if {$sx1 < $x1 || $sx2 > $x2 || $sy1 < $y1 || $sy2 > $y2} continue
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal1"} continue
          odb::dbSBox_destroy $shape
        }
      }
      incr removed
      utl::info FLW 923 [format "%s TopMetal1 piece at x %.2f, y %.2f to %.2f reaches no TopMetal2 and is taken out" \
        $net_name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
  }
}
utl::info FLW 924 "$extended TopMetal1 strap ends drawn onto TopMetal2, $removed loose pieces taken out"
