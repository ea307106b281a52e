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

# Every instance as routed, so that only new and resized cells move and
# only the nets at their pins are routed anew.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The hold buffers that global route's repair put after the design repair
# drive long nets alone (one 1.5 mm net at 378 fF against 300 fF), and
# the late diodes load the SRAM inputs. A design repair mends their slew and
# capacitance. Its placement estimate reads these wires lower than the
# extraction, so the margins are wide.
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

# Unchanged cells are locked while the legalizer finds sites for the new and
# resized ones, and get their own status back after it.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement -verbose

# The nets at the pins of every new, resized or moved cell lose their wires,
# and global route gives them guides anew.
proc eco_touched_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name]} {
      lassign [dict get $::eco_before $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
# The router cannot read back some of its own wires at off-grid SRAM and
# partition pins (DRT-1010, a non-orthogonal piece). Each net that it stopped
# on in a trial had a path that starts with an extended point at such a pin,
# so every net with such a point is routed anew too.
proc eco_extended_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set ::eco_before $before
set rerouted 0
set clock_nets 0
set extended [eco_extended_nets]
utl::info FLW 965 "[llength $extended] nets with extended points at pins"
foreach net [concat [eco_touched_nets] $extended] {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 963 "$rerouted nets routed anew, $clock_nets of them clock nets"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. That net loses its wires too, and the router
# runs again.
proc eco_route {arguments} {
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} { return }
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $message -> inst_name pin_name]} {
      utl::error FLW 966 "detailed route stopped: $message"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      utl::error FLW 967 "detailed route stopped at $inst_name/$pin_name, which has no net"
    }
    set net [[$inst findITerm $pin_name] getNet]
    utl::warn FLW 968 "DRT-1231 at $inst_name/$pin_name: net [$net getName] routed anew"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::error FLW 969 "detailed route stopped ten times on pins without access points"
}
eco_route $arguments
set iterations 1
if {[repair_antennas]} {
  eco_route $arguments
}
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_route $arguments
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 960 "the ECO left unrouted nets"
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
