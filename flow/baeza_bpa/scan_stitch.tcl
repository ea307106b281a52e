source $::env(FLOW_DIR)/outline.tcl

# Chains 8 and 9 are stitched here over the top's own flops, by location.
# execute_dft_plan is not used, because it adds no lockup latch where a chain
# passes between clk and reg_clk.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set register_net [[$block findBTerm reg_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer [$db findMaster sg13g2_buf_4]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}]
}

# flops by domain
set domain [dict create]
set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $clock_net} {
    dict lappend flops clk $inst
    dict set domain [$inst getName] clk
  } elseif {$net eq $register_net} {
    dict lappend flops reg_clk $inst
    dict set domain [$inst getName] reg_clk
  } else {
    utl::error FLW 930 "scan flop [$inst getName] is clocked by [$net getName], neither clk nor reg_clk"
  }
}
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops reg_clk]]}]

# Order within one half of the spine: out from the centre along the south half
# in upright bands, then back along the north half, so that both ends of a
# chain lie near the test pins in the central channel.
set ::scan_band 40.0
proc lane_order {insts outward} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list [expr {int(abs($x - $::top_width / 2.0) / $::scan_band)}] $x $y $inst]
  }
  set ordered {}
  set upward 1
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$outward} { set bands [lreverse $bands] }
  foreach index $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $index]
    set members [lsort -real -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members { lappend ordered [lindex $item 3] }
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc u_order {insts} {
  set south {}
  set north {}
  foreach inst $insts {
    if {[lindex [centre $inst] 1] < $::top_spine_centre} { lappend south $inst } else { lappend north $inst }
  }
  concat [lane_order $south 1] [lane_order $north 0]
}

# split the clk flops at the centre by count; chain 9 also takes the reg_clk flops
set by_x [lsort -real -index 0 [lmap inst [dict get $flops clk] {list [lindex [centre $inst] 0] $inst}]]
set west_count [expr {$total / 2}]
set west [lmap item [lrange $by_x 0 [expr {$west_count - 1}]] {lindex $item 1}]
set east [lmap item [lrange $by_x $west_count end] {lindex $item 1}]
set chain_8 [u_order $west]
set chain_9 [u_order $east]

# the reg_clk flops go in as one run where chain 9 passes nearest to them
set register_flops [u_order [dict get $flops reg_clk]]
if {[llength $register_flops]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $register_flops {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $register_flops]}]
  set mean_y [expr {$sum_y / [llength $register_flops]}]
  set nearest 0
  set best Inf
  set index 0
  foreach inst $chain_9 {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set chain_9 [concat [lrange $chain_9 0 $nearest] LOCKUP_clk $register_flops LOCKUP_reg_clk [lrange $chain_9 [expr {$nearest + 1}] end]]
}

# A synchronizer's first stage must not drive a chain's end or a lockup latch,
# since that load is not behind a scan multiplexer. Such a flop trades places
# with the flop before it.
proc first_stage {item} {
  expr {![string match LOCKUP_* $item] && [string match {*stage1$*} [$item getName]]}
}
proc guard_ends {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set exposed [expr {$index == $last || [string match LOCKUP_* [lindex $order [expr {$index + 1}]]]}]
    if {!$exposed} continue
    set swap $index
    while {$swap > 0 && [first_stage [lindex $order $swap]]} { incr swap -1 }
    if {$swap != $index} {
      set moved [lindex $order $index]
      lset order $index [lindex $order $swap]
      lset order $swap $moved
    }
  }
  return $order
}
set chain_8 [guard_ends $chain_8]
set chain_9 [guard_ends $chain_9]

# The RTL ties scan_out[9:8] low behind the port buffer. The tie goes, and the
# buffer's input is returned for the chain's last cell.
proc tail_pin {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {![info exists driver]} { utl::error FLW 931 "scan_out\[$bit\] has no driver" }
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    set location [centre $driver]
    odb::dbInst_destroy $driver
    set buffer [new_inst [[ord::get_db] findMaster sg13g2_buf_4] scan_out_${bit}_buffer $location]
    [$buffer findITerm X] connect $net
    return [$buffer findITerm A]
  }
  set pin [$driver findITerm A]
  set input [$pin getNet]
  foreach iterm [$input getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  $pin disconnect
  if {[llength [$input getITerms]] == 0} { odb::dbNet_destroy $input }
  return $pin
}

proc new_inst {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $location x y
  $inst setLocation [expr {int($x * $::top_dbu)}] [expr {int($y * $::top_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc midpoint {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitching
set chains [dict create 8 $chain_8 9 $chain_9]
set listing {}
dict for {chain order} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set port_point [list [expr {[$port_box xMin] / double($::top_dbu)}] [expr {[$port_box yMax] / double($::top_dbu)}]]
  set buffer [new_inst $port_buffer scan_in_${chain}_buffer $port_point]
  [$buffer findITerm A] connect [$port getNet]
  set previous [output_net $buffer X]
  set previous_inst $buffer
  set position 0

  for {set index 0} {$index < [llength $order]} {incr index} {
    set item [lindex $order $index]
    if {[string match LOCKUP_* $item]} {
      set clock [string range $item 7 end]
      set next [lindex $order [expr {$index + 1}]]
      set latch [new_inst $latch_master scan_lockup_${chain}_$clock [midpoint $previous_inst $next]]
      set tie [new_inst $tie_master scan_lockup_${chain}_${clock}_tie [centre $latch]]
      [$tie findITerm L_HI] connect [output_net $tie L_HI]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm GATE_N] connect [expr {$clock eq "clk" ? $clock_net : $register_net}]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      set previous_inst $latch
      lappend listing [list $chain $position [$latch getName] $clock latch]
    } else {
      [$item findITerm SCD] connect $previous
      [$item findITerm SCE] connect $enable_net
      set previous [output_net $item Q]
      set previous_inst $item
      lappend listing [list $chain $position [$item getName] [dict get $domain [$item getName]] flop]
    }
    incr position
  }

  # The last flop has no reset, so scan_out is gated by scan_en to stay
  # known, and low as in the RTL, outside shift.
  set gate [new_inst [$db findMaster sg13g2_and2_1] scan_out_${chain}_gate [centre $previous_inst]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [tail_pin $chain] connect [output_net $gate X]
  utl::info FLW 932 "chain $chain: $position cells from scan_in\[$chain\] to scan_out\[$chain\]"
}

# every scan flop of the top is on chain 8 or 9
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    utl::error FLW 933 "scan flop [$inst getName] is on no chain"
  }
}

# chains 0 to 7 pass through the partitions, two each, behind the port buffers
proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "bpa_partition"} { return $iterm }
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [partition_pin [[$inst findITerm X] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
for {set chain 0} {$chain < 8} {incr chain} {
  set iterm [partition_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$iterm eq ""} { utl::error FLW 934 "scan_in\[$chain\] reaches no partition" }
  regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> inner
  lappend listing [list $chain 0 [[$iterm getInst] getName] clk "partition $inner"]
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line [lsort -integer -index 0 [lsort -integer -index 1 $listing]] { puts $file [join $line " "] }
close $file
