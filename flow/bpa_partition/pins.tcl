# every pin on the south edge, in the gap between the two south macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set west_end [expr {[$core xMin]}]
set east_end [expr {[$core xMax]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin]} {
    continue
  }
  if {[$box xMax] < [expr {([$core xMin] + [$core xMax]) / 2}]} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_end [expr {min($east_end, [$box xMin])}]
  }
}

# clear of the macros' keep-outs
set margin [expr {round(15.0 * $dbu)}]
set low [expr {($west_end + $margin) / double($dbu)}]
set high [expr {($east_end - $margin) / double($dbu)}]
utl::info FLW 911 "pins between x = $low and $high um on the south edge"

# clock at the centre of the edge, fixed so that place_pins leaves it there
set centre [expr {([$die xMin] + [$die xMax]) / 2 / double($dbu)}]
place_pin -pin_name clk -layer Metal4 -location [list $centre 0] -pin_size {0.4 1.2} -force_to_die_boundary

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:$low-$high -pin_names $names
