# bank macros in the four corners of the core, pin edges towards the centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round(10.0 * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 901 "bank macro [$inst getName] has no bank index"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 4} {
  utl::error FLW 902 "expected four bank macros, found [dict size $banks]"
}

# Banks 0 and 1 sit south, 2 and 3 north, even banks west. The macros have
# their pins on the south edge in R0, so the south pair is mirrored (MX).
dict for {bank inst} $banks {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$bank % 2 == 0} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  if {$bank < 2} {
    set y [$core yMin]
    set orient MX
  } else {
    set y [expr {[$core yMax] - $height}]
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 903 "bank $bank [$inst getName] $orient at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"

  # keep-out on the sides that face the core
  set xl [expr {max([$box xMin] - $keepout, [$core xMin])}]
  set yl [expr {max([$box yMin] - $keepout, [$core yMin])}]
  set xh [expr {min([$box xMax] + $keepout, [$core xMax])}]
  set yh [expr {min([$box yMax] + $keepout, [$core yMax])}]
  odb::dbBlockage_create $block $xl $yl $xh $yh
}
