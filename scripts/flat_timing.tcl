set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
file mkdir $out
set facts [open $out/facts.tsv w]
fconfigure $facts -buffering line

proc emit {args} { puts $::facts [join $args \t] }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc name {object} { sta::get_full_name $object }
proc each {iterator} {
  set found {}
  while {[$iterator has_next]} { lappend found [$iterator next] }
  $iterator finish
  return $found
}

# libraries of the corner
set role [lindex [split $corner _] 0]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  set views [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${role}_*.lib]
  if {[llength $views] != 1} { error "expected one $role view of $sram, found [llength $views]" }
  lappend libraries [lindex $views 0]
}
foreach library $libraries {
  read_liberty $library
  emit library $library
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design baeza_bpa
set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "bpa_partition"} { lappend partitions [name $inst] }
}
emit partitions {*}[lsort $partitions]

proc inside_partition {pin} {
  foreach prefix $::partitions { if {[string first $prefix/ [name $pin]] == 0} { return $prefix } }
  return ""
}
proc on_sram {pin} {
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && [string match RM_IHPSG13_* [$cell name]]}
}

# The SDC's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's own sign-off, where partitions and SRAMs are
# macros. sdc.tcl is sourced by the SDC itself, so its register list is
# narrowed each time the file has been read.
proc own_registers {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::clock_arrival::every_latency] ne ""} { rename ::clock_arrival::every_latency {} }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {[inside_partition $pin] eq "" && ![on_sram $pin]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave own_registers

# constraints, then parasitics, in the order of sign-off
set ::clock_tree_built 1
foreach {variable value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$variable $value
  set ::env($variable) $value
}
cd $root
source $::env(FLAT_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  emit spef $path $spef
}

foreach key [array names ::clock_arrival::chosen] {
  emit reference {*}[split $key ,]
}

# drivers without parasitics, by level, with their load count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { error "cannot read report_parasitic_annotation" }
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} continue
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} { error "unannotated driver $driver is not a pin" }
  set loads 0
  foreach vertex [$pin vertices] {
    foreach edge [each [$vertex out_edge_iterator]] { if {[$edge role] eq "wire"} { incr loads } }
  }
  set level [inside_partition $pin]
  emit unannotated [expr {$level eq "" ? "top" : $level}] $driver $loads
}

# slack
proc level_of {pin} {
  set level [inside_partition $pin]
  expr {$level eq "" ? "top" : "partition"}
}
set_cmd_units -time ns -capacitance fF -resistance kohm
foreach {side check} {max setup min hold} {
  emit worst $check [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]]
  set failing 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
    incr failing
  }
  emit failing $check $failing
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $end startpoint]
    set finish [$end pin]
    emit path $check [ns [$end slack]] [name $start] [name $finish] [level_of $start]-[level_of $finish]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$check.rpt
}

# clock network, from each clock's source to its sinks
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] end]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key clock corner source
        lappend found $clock $transition $source $side [ns $time]
      }
    }
  }
  return $found
}

if {$::env(FLAT_CLOCKS)} {
  set registers {}
  foreach pin [all_registers -clock_pins] { dict set registers $pin 1 }
  set reached {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set label [name $clock]
    set waiting {}
    foreach source [$clock sources] { lappend waiting [list $source ""] }
    for {set at 0} {$at < [llength $waiting]} {incr at} {
      lassign [lindex $waiting $at] pin parent
      if {[dict exists $reached $label,$pin]} continue
      dict set reached $label,$pin 1
      set vertex [lindex [$pin vertices] end]
      set active ""
      if {[dict exists $registers $pin]} { set active [::clock_arrival::active_edge $vertex] }
      set sram [expr {![$pin is_top_level_port] && [on_sram $pin]}]
      if {$active ne ""} {
        set kind [expr {$sram ? "sram" : "register"}]
      } elseif {$sram && [string match *CLK [get_property $pin lib_pin_name]]} {
        set kind sram
        set active rise
      } else {
        set kind node
      }
      set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
      emit clock $label [name $pin] [expr {$parent eq "" ? "-" : [name $parent]}] $kind $active $cell {*}[arrivals $pin]
      if {$kind ne "node"} continue
      foreach edge [each [$vertex out_edge_iterator]] {
        set next [$edge to_pin]
        if {[$edge role] eq "wire" || ([sta::is_clock $next] && [$edge role] eq "combinational")} {
          lappend waiting [list $next $pin]
        }
      }
    }
  }

  foreach pin [dict keys $registers] {
    set clocked 0
    foreach clock [all_clocks] { if {[dict exists $reached [name $clock],$pin]} { set clocked 1 } }
    if {!$clocked} { emit unclocked [name $pin] }
  }

  # every SRAM clock pin, reached or not
  foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![string match RM_IHPSG13_* [$cell name]]} continue
    foreach pin [each [$inst pin_iterator]] {
      if {![string match *CLK [get_property $pin lib_pin_name]]} continue
      emit sram_pin [name $pin] [sta::is_clock $pin]
    }
  }
}

emit end
close $facts
