# Insertion and skew of each clock at the slow corner alone, on the extracted
# layout, over every register, lockup latch, SRAM clock pin and the partitions'
# registers. A partition's registers are its clock pin's arrival plus the
# clock-tree arcs of its slow view.
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set partition_lib $::env(PARTITION_VIEWS)/bpa_partition_slow.lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_liberty $partition_lib
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/baeza_bpa_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set file [open $partition_lib]
set view [read $file]
close $file
foreach bound {min max} {
  set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
  if {![regexp $pattern $view -> tree($bound)]} {
    error "no ${bound}_clock_tree_path arc in $partition_lib"
  }
}

# early and late arrival of a rising edge, in ns
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set value ""
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} { set value [expr {$time * 1e9}] }
    }
    if {$value eq ""} { return {} }
    lappend found $value
  }
  return $found
}

proc kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "bpa_partition"} { return partition }
  if {[string match RM_IHPSG13_* $cell]} { return sram }
  if {[string match sg13g2_dl* $cell]} { return latch }
  return flop
}

set own [dict create]
foreach clock {clk reg_clk} {
  set early {}
  set late {}
  set counts [dict create]
  set partition_late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set times [arrivals $pin $clock]
    if {![llength $times]} continue
    lassign $times min max
    set kind [kind $pin]
    dict incr counts $kind
    if {$kind eq "partition"} {
      lappend partition_late $max
      set min [expr {$min + $tree(min)}]
      set max [expr {$max + $tree(max)}]
    } else {
      dict lappend own $clock $max
    }
    lappend early [list $min [get_full_name $pin]]
    lappend late [list $max [get_full_name $pin]]
  }
  set first [lindex [lsort -real -index 0 $early] 0]
  set last [lindex [lsort -real -index 0 $late] end]

  # the trunk is common to every clk sink, so its own early-late spread is no skew
  set common 0.0
  if {$clock eq "clk"} {
    lassign [arrivals [get_pins clk_h_root_0/A] clk] common_min common_max
    set common [expr {$common_max - $common_min}]
  }
  puts "clock $clock sinks: [dict get $counts]"
  puts [format "clock %s insertion %.3f ns at %s" $clock [lindex $last 0] [lindex $last 1]]
  puts [format "clock %s earliest %.3f ns at %s" $clock [lindex $first 0] [lindex $first 1]]
  puts [format "clock %s skew %.3f ns (common path pessimism %.3f ns removed)" $clock \
    [expr {[lindex $last 0] - [lindex $first 0] - $common}] $common]
  if {[llength $partition_late]} {
    set low [tcl::mathfunc::min {*}$partition_late]
    set high [tcl::mathfunc::max {*}$partition_late]
    puts [format "clock %s partition pins %.3f to %.3f ns, spread %.3f ns, partition tree %.3f to %.3f ns" \
      $clock $low $high [expr {$high - $low}] $tree(min) $tree(max)]
  }
  if {[dict exists $own $clock]} {
    set values [dict get $own $clock]
    puts [format "clock %s own sinks %.3f to %.3f ns, mean %.3f ns" $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Width of the wires under the trunk's rule. The router joins pins with
# stubs of the layer's own width, so those are counted apart.
set block [ord::get_db_block]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set nets 0
set wide 0
set narrow 0
set longest 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
  incr nets
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![$box isSegment]} continue
      set width [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$width >= 2 * [[$box getTechLayer] getWidth]} {
        incr wide $length
      } else {
        incr narrow $length
        set longest [expr {max($longest, $length)}]
      }
    }
  }
}
if {!$nets} { error "no routed net carries the clock_trunk rule" }
set dbu [$block getDbUnitsPerMicron]
puts [format "trunk %d nets, %.0f um at twice the minimum width or more, %.0f um narrower in pieces of at most %.2f um" \
  $nets [expr {$wide / double($dbu)}] [expr {$narrow / double($dbu)}] [expr {$longest / double($dbu)}]]
