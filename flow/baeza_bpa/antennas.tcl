# The partition's abstract states the gate area behind each input (written
# by its abstract step), but not the metal inside it nor the driver of its
# outputs. A diode goes beside each partition input and beside each gate that
# a partition drives; the router's checker and repair then judge the top's
# wires into the inputs against the gates behind them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::diode_master $diode

set inputs 0
set gates 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "bpa_partition"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      # beside the pin, on the spine side of the partition's edge
      set pin [$iterm getBBox]
      set y [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - 4 * $dbu : [$box yMax] + $dbu}]
      add_diode $net antenna_[incr inputs] [$pin xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        set location [$inst getLocation]
        add_diode $net antenna_gate_[incr gates] [lindex $location 0] [lindex $location 1]
      }
    }
  }
}
utl::info FLW 950 "antenna diodes beside $inputs partition inputs and $gates gates driven by partitions"

# One level up the same holds: the SoC's wiring may join an input port of the
# top on any layer, so a diode goes beside each gate that an input port drives.
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk reg_clk}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    set location [$inst getLocation]
    add_diode $net port_antenna_[incr ports] [lindex $location 0] [lindex $location 1]
  }
}
utl::info FLW 951 "antenna diodes beside $ports gates behind input ports"

global_connect
detailed_placement
check_placement -verbose

# The central channel carries the test pins and a reg_clk trunk upright, and
# with the floorplan's 30% reserve one of its cells at the south edge
# overflowed on Metal4. The vertical layers keep 15% there.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal4 0.15
