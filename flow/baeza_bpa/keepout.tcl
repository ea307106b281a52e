source $::env(FLOW_DIR)/outline.tcl

# Logic stays in the spine. The margins and channels carry the trunk, the port
# nets and their buffers, and registers placed there would hang far off the
# own clock tree, so the global placer keeps out of them. The blockages are
# soft, so that the legalizer can still place the trunk's buffers there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach {low high} [list [$die yMin] [expr {int($::top_spine_south * $::top_dbu)}] \
                         [expr {int($::top_spine_north * $::top_dbu)}] [$die yMax]] {
  set blockage [odb::dbBlockage_create $block [$die xMin] $low [$die xMax] $high]
  $blockage setSoft
}
