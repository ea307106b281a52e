source $::env(FLOW_DIR)/outline.tcl

# Logic stays in the spine. The margins and channels carry the trunk, the port
# nets and their buffers, and registers placed there hang far off the own
# clock trees. The blockages are soft: repair buffers on the long port nets
# must still be legal there, and hard ones left them out of reach of the
# legalizer.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach {low high} [list [$die yMin] [expr {int($::top_spine_south * $::top_dbu)}] \
                         [expr {int($::top_spine_north * $::top_dbu)}] [$die yMax]] {
  set blockage [odb::dbBlockage_create $block [$die xMin] $low [$die xMax] $high]
  $blockage setSoft
}
