# top outline, shared by the pin, macro and grid scripts

set ::top_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::top_partition [[ord::get_db] findMaster bpa_partition]
set ::top_partition_width [expr {[$::top_partition getWidth] / double($::top_dbu)}]
set ::top_partition_height [expr {[$::top_partition getHeight] / double($::top_dbu)}]

set die [[ord::get_db_block] getDieArea]
set ::top_width [expr {[$die xMax] / double($::top_dbu)}]
set ::top_height [expr {[$die yMax] / double($::top_dbu)}]

# partition rows and the spine between them
set ::top_west [expr {$::env(TOP_MARGIN_WEST)}]
set ::top_channel_west [expr {$::top_west + $::top_partition_width}]
set ::top_channel_east [expr {$::top_channel_west + $::env(TOP_CHANNEL)}]
set ::top_south [expr {$::env(TOP_MARGIN_SOUTH)}]
set ::top_spine_south [expr {$::top_south + $::top_partition_height}]
set ::top_spine_north [expr {$::top_spine_south + $::env(TOP_SPINE)}]
set ::top_spine_centre [expr {($::top_spine_south + $::top_spine_north) / 2.0}]
