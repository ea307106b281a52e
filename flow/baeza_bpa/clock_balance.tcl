# The constraints are read again now that the tree exists, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(FLOW_DIR)/test_free.tcl
set_propagated_clock [all_clocks]

# The platform's clock wire estimate is four times the resistance that the
# extracted trunk and column trees show, and would skew the balance between
# the long H wires and the short tree wires.
set_wire_rc -clock -resistance $::env(TOP_CLOCK_WIRE_R) -capacitance $::env(TOP_CLOCK_WIRE_C)
estimate_parasitics -placement

# partition's internal insertion, the middle of the clock-tree arcs of its slow view
set file [open $::env(TOP_PARTITION_SLOW_LIB)]
set view [read $file]
close $file
foreach bound {min max} {
  set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
  if {![regexp $pattern $view -> tree($bound)]} {
    utl::error FLW 940 "no ${bound}_clock_tree_path arc in $::env(TOP_PARTITION_SLOW_LIB)"
  }
}
set ::internal [expr {($tree(min) + $tree(max)) / 2.0}]

# late arrival of a rising clock edge at the slow corner, in ns
proc arrival {pin {clock clk}} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock slow rise]
  if {![dict exists $times $key]} { return "" }
  expr {[dict get $times $key] * 1e9}
}

proc partition_arrival {} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bpa_partition" *] -filter "name == clk"] {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {$sum / 4.0 + $::internal}
}

# Sinks of one branch: the inputs that its buffers lead to
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[sinks $output] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Groups that are balanced apart: the registers of each column behind its tap,
# and the SRAM clock pins behind each clock gate. Each is delayed at its own
# input pin.
set block [ord::get_db_block]
set ::groups {}
set gates {}
foreach tap $::env(TOP_OWN_TAP_CELLS) {
  set registers {}
  foreach iterm [sinks [[[$block findInst $tap] findITerm X] getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates [list [pin $iterm] [lmap load [sinks [[$inst findITerm GCLK] getNet]] {pin $load}]]
    } else {
      lappend registers [pin $iterm]
    }
  }
  lappend ::groups [list [get_pins $tap/A] $registers]
}
lappend ::groups {*}$gates

proc mean_arrival {pins {clock clk}} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [arrival $pin $clock]
    if {$value ne ""} { lappend values $value }
  }
  if {![llength $values]} { utl::error FLW 944 "no clk arrival at [get_full_name [lindex $pins 0]]" }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc delay {pin index} {
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set x [expr {[lindex $location 0] / 1000.0 - 6.0}]
  set y [expr {[lindex $location 1] / 1000.0 + 4.0 * ($index % 20)}]
  insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name clock_delay_$index -net_name clock_delay_net_$index
  estimate_parasitics -placement
}

# Every group, and the partitions behind the H root, is delayed up to the
# latest of them, within half a delay buffer.
set tolerance 0.065
set target [partition_arrival]
foreach group $::groups {
  set target [expr {max($target, [mean_arrival [lindex $group 1]])}]
}
utl::info FLW 941 [format "clock target %.3f ns, partition registers %.3f ns" $target [partition_arrival]]
set added 0
foreach group $::groups {
  lassign $group input pins
  while {[mean_arrival $pins] < $target - $tolerance && $added < 400} {
    delay $input $added
    incr added
  }
  utl::info FLW 943 [format "%s: %d sinks at %.3f ns" [get_full_name $input] [llength $pins] [mean_arrival $pins]]
}
# reg_clk too, since shift mode runs both clocks in phase
foreach register_tap $::env(TOP_REGISTER_TAP_CELLS) {
  set register_pins [lmap iterm [sinks [[[$block findInst $register_tap] findITerm X] getNet]] {pin $iterm}]
  while {[mean_arrival $register_pins reg_clk] < $target - $tolerance && $added < 400} {
    delay [get_pins $register_tap/A] $added
    incr added
  }
  utl::info FLW 945 [format "%s: %d sinks at %.3f ns" $register_tap [llength $register_pins] [mean_arrival $register_pins reg_clk]]
}
while {[partition_arrival] < $target - $tolerance && $added < 400} {
  delay [get_pins $::env(TOP_H_ROOT)/A] $added
  incr added
}
utl::info FLW 942 [format "%d delay buffers, partition registers at %.3f ns" $added [partition_arrival]]
detailed_placement

# The SRAM inputs' hold (up to 1.07 ns at the slow corner) read 0.35 ns worse
# once extracted than at global route, so the flow repairs them against 0.4 ns
# of extra hold uncertainty at the SRAM clock pins.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] -filter "name =~ A*CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(TOP_SRAM_HOLD_MARGIN)}] $sram_clocks

# In shift mode clk and reg_clk run in phase, so the read data paths from
# the clk registers u_reg_port.read_hold into the reg_clk registers
# u_reg_port.reg_rdata are timed there, against a skew that the functional
# constraints, which keep the two clocks apart, never show the repair (run 4
# read -0.0076 ns of shift hold at the fast corner). A delay cell ahead of
# each read data register's D pin gives them hold margin. In functional mode
# the path is a crossing bounded by set_max_delay 8.0, which the cell's delay
# does not approach.
set index 0
foreach pin [get_pins -of_objects [get_cells u_reg_port.reg_rdata*] -filter "name == D"] {
  insert_buffer -buffer_cell $::env(TOP_READ_DELAY_CELL) -load_pins $pin \
    -buffer_name read_delay_$index -net_name read_delay_net_$index
  incr index
}
if {$index != 32} { utl::error FLW 946 "$index read data registers, not 32" }
utl::info FLW 947 "$index delay cells ahead of the read data registers"

# setup and hold repair, both corners loaded
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
