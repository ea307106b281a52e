# setup repair on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0
# A diode beside each gate behind an input pin. The top's wiring may join a
# pin on any layer, before any diode of the top's joins it, and the abstract
# states no antenna areas, so the partition protects its own input gates.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set cell [odb::dbInst_create $block $diode input_antenna_[incr diodes]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
utl::info FLW 960 "antenna diodes beside $diodes gates behind input pins"

detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the buffers that placement added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
