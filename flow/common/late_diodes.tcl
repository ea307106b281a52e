# Antenna diodes after the last timing repair. A hold buffer that repair puts
# between an input port and the gate that placement protected leaves that
# gate's diode on the far side of the buffer, so every gate on an input port's
# net gets a diode beside it here. SRAM inputs on long nets get a diode beside
# the pin, because the macro's own Metal2 already counts up to 70 of the
# strict deck's ratio of 200, and the router's checker does not see it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::late_diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::late_reach [expr {int($::env(LATE_DIODE_REACH) * $dbu)}]
set macro_net [expr {$::env(LATE_DIODE_MACRO_NET) * $dbu}]

proc late_has_diode {net x y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $::late_diode} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) <= $::late_reach && abs($dy - $y) <= $::late_reach} { return 1 }
  }
  return 0
}

proc late_add_diode {net name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::late_diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# The hold buffers that global route's repair put after its design repair
# can drive long nets alone (run 4: one 1.5 mm net at 378 fF against 300 fF),
# and late diodes load the SRAM inputs (run 4: 0.631 ns of slew against
# 0.5952 at A_BIST_DIN). When LATE_REPAIR_DESIGN is set, a design repair with
# margins runs first, on the parasitics that global route has just estimated,
# and the legalizer's moves are routed again, as the flow's own repair does.
# It comes before the diodes, since estimating parasitics again after them
# stopped with EST-0104 (inconsistent parasitics state) in a trial; the
# margins leave room for the diodes' load.
# Global route's estimate read two 1.5 mm nets of the top (a hold delay cell's
# and a fanout buffer's) under the margins that sign-off's extraction put
# at 377 and 373 fF against 300, so the repair also splits every net longer
# than LATE_REPAIR_MAX_WIRE um, whatever its estimate.
if {[info exists ::env(LATE_REPAIR_DESIGN)] && $::env(LATE_REPAIR_DESIGN)} {
  repair_design -cap_margin $::env(LATE_REPAIR_MARGIN) -slew_margin $::env(LATE_REPAIR_MARGIN) \
    -max_wire_length $::env(LATE_REPAIR_MAX_WIRE)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  utl::info FLW 973 "design repair ahead of the late diodes, margins $::env(LATE_REPAIR_MARGIN)%"
}

global_route -start_incremental

# gates behind input ports
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk reg_clk}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $::late_diode} continue
    lassign [$inst getLocation] x y
    if {[late_has_diode $net $x $y]} continue
    late_add_diode $net late_port_antenna_[incr ports] $x $y
  }
}
utl::info FLW 970 "late antenna diodes beside $ports gates behind input ports"

# SRAM inputs on long nets, just outside the macro's edge nearest the pin
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set place [$other getBBox]
      lappend xs [expr {([$place xMin] + [$place xMax]) / 2}]
      lappend ys [expr {([$place yMin] + [$place yMax]) / 2}]
    }
    foreach term [$net getBTerms] {
      set place [$term getBBox]
      lappend xs [$place xMin]
      lappend ys [$place yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] < $macro_net} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
                   [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
      south { set y [expr {[$box yMin] - [$::late_diode getHeight] - $dbu}] }
      north { set y [expr {[$box yMax] + $dbu}] }
      west  { set x [expr {[$box xMin] - [$::late_diode getWidth] - $dbu}] }
      east  { set x [expr {[$box xMax] + $dbu}] }
    }
    if {[late_has_diode $net $x $y]} continue
    late_add_diode $net late_macro_antenna_[incr pins] $x $y
  }
}
utl::info FLW 971 "late antenna diodes beside $pins SRAM inputs on nets over $::env(LATE_DIODE_MACRO_NET) um"

# Standard-cell inputs on long nets, when LATE_DIODE_LONG_NET is set: the
# strict deck's cumulative ratio on a scan input at the end of a 696 um net
# read 201.9 against 200, where the router's checker read 199.48, so the
# router's own repair never saw it.
set long 0
if {[info exists ::env(LATE_DIODE_LONG_NET)] && $::env(LATE_DIODE_LONG_NET) > 0} {
  set long_net [expr {$::env(LATE_DIODE_LONG_NET) * $dbu}]
  set long_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set place [$other getBBox]
      lappend xs [expr {([$place xMin] + [$place xMax]) / 2}]
      lappend ys [expr {([$place yMin] + [$place yMax]) / 2}]
    }
    foreach term [$net getBTerms] {
      set place [$term getBBox]
      lappend xs [$place xMin]
      lappend ys [$place yMin]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] < $long_net} continue
    incr long_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $::late_diode} continue
      lassign [$inst getLocation] x y
      if {[late_has_diode $net $x $y]} continue
      late_add_diode $net late_long_antenna_[incr long] $x $y
    }
  }
  utl::info FLW 972 "late antenna diodes beside $long gates on $long_nets nets over $::env(LATE_DIODE_LONG_NET) um"
} else {
  utl::info FLW 972 "no late antenna diodes on long nets (LATE_DIODE_LONG_NET unset)"
}

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
