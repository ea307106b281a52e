# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, TopMetal1 straps between the partitions, TopMetal2 across the die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TOP_TM1_WIDTH) -pitch $::env(TOP_TM1_PITCH) \
  -offset $::env(TOP_TM1_OFFSET) -spacing [expr {$::env(TOP_TM1_PITCH) / 2.0 - $::env(TOP_TM1_WIDTH)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_TM2_WIDTH) -pitch $::env(TOP_TM2_PITCH) \
  -offset $::env(TOP_TM2_OFFSET) -spacing [expr {$::env(TOP_TM2_PITCH) / 2.0 - $::env(TOP_TM2_WIDTH)}]
# The south and north margins lie outside the TopMetal2 straps' pitch, so their
# TopMetal1 stubs reached a supply only through Metal1 rails from the west
# margin's strap, and the flat IR check read one rail beside the clock entry
# buffer at 96.5% of the DC limit. One pair of TopMetal2 straps runs along each
# margin; the taps' stubs on that edge join them.
source $::env(FLOW_DIR)/outline.tcl
set core [ord::get_db_core]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set row_north [expr {$::top_spine_north + $::top_partition_height}]
set margin_width $::env(TOP_MARGIN_TM2_WIDTH)
set margin_spacing $::env(TOP_MARGIN_TM2_SPACING)
set margin_pair [expr {2 * $margin_width + $margin_spacing}]
# Each band's start above the core's south edge, and its height. pdngen's
# offset places the first strap's centre line, and pdngen wants the offset and
# the pair's width within the core.
foreach {start band} [list 0.0 [expr {$::top_south - $core_south}] \
                           [expr {$row_north - $core_south}] [expr {$core_north - $row_north}]] {
  set offset [expr {min(($band - $margin_pair + $margin_width) / 2.0, $band - $margin_pair)}]
  add_pdn_stripe -grid top -layer TopMetal2 -width $margin_width -spacing $margin_spacing \
    -pitch [expr {2 * $margin_pair}] -number_of_straps 1 -offset [expr {$start + $offset}]
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions bring their own TopMetal1 straps as supply pins
define_pdn_grid -name partition -macro -cells bpa_partition
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# the SRAMs' supply pins run upright on Metal4, so Metal5 crosses them
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4 -spacing 5.36
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
