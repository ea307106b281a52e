source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_noeco.odb 5_route.sdc
source $::env(FLOW_DIR)/outline.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extracted parasitics of the routed top
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Core-clock registers that the placer left in the margins hang on a spine
# leaf of the own tree through up to 1.3 mm of wire (1.1 ns of clock slew).
# Each moves beside its leaf buffer, and the legalizer finds it a site.
set south [expr {int($::top_spine_south * $dbu)}]
set north [expr {int($::top_spine_north * $dbu)}]
set moved {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {![string match clknet_*clk_own* [$net getName]]} continue
  lassign [$inst getLocation] x y
  if {$y >= $south && $y <= $north} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  $inst setLocation $driver_x [expr {$driver_y + int(8 * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
utl::info FLW 960 "[llength $moved] core-clock registers moved from the margins to their leaf buffers"

# The hold buffers that global route's repair put after the design repair
# drive long nets alone (one 1.5 mm net at 378 fF against 300 fF), and
# the late diodes load the SRAM inputs. A design repair mends their slew and
# capacitance. Its placement estimate reads these wires lower than the
# extraction, so the margins are wide.
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20

# In shift mode clk and reg_clk run in phase, so the read data paths from
# the clk registers into the reg_clk registers are timed there, against a
# skew that the functional constraints, which keep the two clocks apart,
# never show the repair. A delay cell ahead of each read data register's D
# pin gives them hold margin. In functional mode the path is a crossing
# bounded by set_max_delay, which the cell's delay does not approach.
set index 0
foreach pin [get_pins -of_objects [get_cells u_reg_port.reg_rdata*] -filter "name == D"] {
  insert_buffer -buffer_cell $::env(TOP_ECO_DELAY_CELL) -load_pins $pin \
    -buffer_name eco_read_delay_$index -net_name eco_read_delay_net_$index
  incr index
}
utl::info FLW 961 "$index delay cells ahead of the read data registers"
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose

# The router cannot read back its own wires at off-grid pins (DRT-1010, a
# non-orthogonal piece at a macro or port pin), so every signal net is routed
# anew from its guide.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 963 "$rerouted nets routed anew"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments
set iterations 1
if {[repair_antennas]} {
  detailed_route {*}$arguments
}
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 964 "the ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 962 "ECO written to 5_route.odb"
