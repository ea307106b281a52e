# The tree builder balances the branches behind clock gates only coarsely.
# These procedures add a buffer or delay cell ahead of each early subtree,
# highest first, until every sink lies in one window below the latest sink
# at the slow corner.

namespace eval clock_balance {
  variable corner slow
  # delay at the slow corner into a light load, in ns, and its growth with
  # the load, in ns per pF, from the kit's Liberty
  variable cells {
    sg13g2_buf_1 0.11
    sg13g2_dlygate4sd1_1 0.22
    sg13g2_dlygate4sd2_1 0.30
    sg13g2_dlygate4sd3_1 0.58
  }
  variable slope 5.0
  variable count 0
  variable measured {}
}

proc clock_balance::is_node {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $cell]
}

proc clock_balance::is_macro {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [string match RM_IHPSG13_* $cell]
}

# input pins on the net, antenna diodes aside
proc clock_balance::loads {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc clock_balance::output_net {pin} {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  return [get_nets -quiet -of_objects [lindex $outputs 0]]
}

# rising arrival at the pin, mean of early and late, in ns
proc clock_balance::arrival {pin} {
  variable corner
  variable measured
  set name [get_full_name $pin]
  if {[dict exists $measured $name]} {
    return [dict get $measured $name]
  }
  set time ""
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach {clock corners} $times {
    if {[dict exists $corners $corner]} {
      set time [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  dict set measured $name $time
  return $time
}

# sinks below the net: {pin arrival ...}
proc clock_balance::sinks {net} {
  set found {}
  foreach pin [loads $net] {
    if {[is_node $pin]} {
      set below [output_net $pin]
      if {$below ne ""} {
        lappend found {*}[sinks $below]
      }
    } else {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend found $pin $time
      }
    }
  }
  return $found
}

proc clock_balance::range {sinks} {
  set times [dict values $sinks]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_balance::load {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [lindex [get_lib_pins */$cell/[get_property $pin lib_pin_name]] 0]
  return [get_property $port capacitance]
}

# the largest cell whose delay into the pin stays below the room left above
# the subtree
proc clock_balance::pick {pin room} {
  variable cells
  variable slope
  set extra [expr {$slope * ([load $pin] + 0.003)}]
  set best ""
  set best_delay 0.0
  dict for {cell delay} $cells {
    set delay [expr {$delay + $extra}]
    if {$delay <= $room - 0.02 && $delay > $best_delay} {
      set best $cell
      set best_delay $delay
    }
  }
  return $best
}

# Walk down from the net and list {pin cell} insertions for the highest
# subtrees that lie below the window and fit into it with a cell added.
proc clock_balance::plan {net low high} {
  set plan {}
  foreach pin [loads $net] {
    if {[is_node $pin]} {
      set below [output_net $pin]
      if {$below eq ""} {
        continue
      }
      set sinks [sinks $below]
      if {![dict size $sinks]} {
        continue
      }
      lassign [range $sinks] earliest latest
    } else {
      set earliest [arrival $pin]
      if {$earliest eq ""} {
        continue
      }
      set latest $earliest
    }
    if {$earliest >= $low} {
      continue
    }
    set cell [pick $pin [expr {$high - $latest}]]
    if {$cell ne "" && $latest - $earliest <= $high - $low} {
      lappend plan $pin $cell
    } elseif {[is_node $pin]} {
      lappend plan {*}[plan $below $low $high]
    }
  }
  return $plan
}

# One round: measure, plan against the ceiling, insert each cell at its
# load. Returns the number of cells added.
proc clock_balance::round {clock_port window ceiling} {
  variable count
  variable measured
  set measured {}
  sta::worst_slack_cmd max
  set root [get_nets [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]]
  set sinks [sinks $root]
  lassign [range $sinks] earliest latest
  utl::info FLW 921 [format "clock sinks %d, arrival %.3f to %.3f ns, spread %.3f ns" \
    [dict size $sinks] $earliest $latest [expr {$latest - $earliest}]]
  if {$ceiling eq "" || $latest > $ceiling} {
    set ceiling $latest
  }
  set plan [plan $root [expr {$ceiling - $window}] $ceiling]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {pin cell} $plan {
    incr count
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_$count -net_name clock_balance_net_$count
  }
  utl::info FLW 922 "[expr {[llength $plan] / 2}] delay cells added"
  return [list [expr {[llength $plan] / 2}] $ceiling]
}

# The ceiling stays at the latest sink seen so far, so that a cell that
# came out slower than planned does not block the later rounds.
proc clock_balance::run {clock_port window rounds} {
  set ceiling ""
  for {set i 0} {$i < $rounds} {incr i} {
    lassign [round $clock_port $window $ceiling] added ceiling
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
