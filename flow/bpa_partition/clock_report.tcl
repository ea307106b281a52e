set results $::env(RESULTS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro RM_IHPSG13_2P_512x32_c2_bm_bist

# one corner only, so that no corner's latency leaks into another
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
read_liberty $platform/lib/$stdcell_lib($corner).lib
read_liberty $sram/${macro}_$sram_lib($corner).lib
read_db $results/$design.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/bpa_partition_func.sdc
source $platform/setRC.tcl
if {[file exists $results/$design.spef]} {
  read_spef $results/$design.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

source $::env(PROJECT_ROOT)/flow/bpa_partition/clock_balance.tcl

# sinks by kind: {pin kind}
proc classify {net gated} {
  set found {}
  foreach pin [clock_balance::loads $net] {
    if {[clock_balance::is_node $pin]} {
      set below [clock_balance::output_net $pin]
      if {$below eq ""} {
        continue
      }
      set behind_gate [expr {$gated || [string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]}]
      lappend found {*}[classify $below $behind_gate]
    } elseif {[clock_balance::is_macro $pin]} {
      lappend found $pin sram
    } elseif {$gated} {
      lappend found $pin gated
    } else {
      lappend found $pin free
    }
  }
  return $found
}

# early and late arrival of the rising edge, in ns
proc arrival {pin side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set found {}
  dict for {key time} $times {
    if {[lindex $key 2] eq "rise"} {
      lappend found [expr {$time * 1e9}]
    }
  }
  return [tcl::mathfunc::$side {*}$found]
}

set root [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
set sinks [classify $root 0]

set rows {}
dict for {pin kind} $sinks {
  set early [arrival $pin min]
  set late [arrival $pin max]
  dict lappend rows $kind [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
  dict lappend rows all [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
}

puts "clock report: $design, corner $corner, $parasitics"
puts [format "%-8s %6s %9s %9s %9s %9s %9s" group sinks earliest latest insertion spread derated]
foreach kind {free gated sram all} {
  if {![dict exists $rows $kind]} {
    continue
  }
  set group [dict get $rows $kind]
  set means [lmap row $group {lindex $row 3}]
  set earliest [tcl::mathfunc::min {*}[lmap row $group {lindex $row 1}]]
  set insertion [tcl::mathfunc::max {*}[lmap row $group {lindex $row 2}]]
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  puts [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $kind [llength $group] $low $high \
    $insertion [expr {$high - $low}] [expr {$insertion - $earliest}]]
}

puts "\nSRAM clock pins (early, late, mean)"
foreach row [lsort -index 0 [dict get $rows sram]] {
  puts [format "%-58s %7.3f %7.3f %7.3f" {*}$row]
}

puts "\nearliest and latest sinks (mean)"
set ordered [lsort -real -index 3 [dict get $rows all]]
foreach row [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
  puts [format "%-58s %7.3f %7.3f %7.3f" {*}$row]
}

# the partition's shares of the insertion and skew limits
set group [dict get $rows all]
set means [lmap row $group {lindex $row 3}]
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set insertion [tcl::mathfunc::max {*}[lmap row $group {lindex $row 2}]]
set missed 0
if {$corner eq "slow" && $insertion > 2.4} {
  puts [format "FAIL insertion %.3f ns above 2.4 ns" $insertion]
  set missed 1
}
if {$spread > 0.25} {
  puts [format "FAIL spread %.3f ns above 0.25 ns" $spread]
  set missed 1
}
if {!$missed} {
  puts [format "PASS insertion %.3f ns, spread %.3f ns" $insertion $spread]
}
if {$missed && [info exists ::env(CLOCK_CHECK)]} {
  exit 1
}
