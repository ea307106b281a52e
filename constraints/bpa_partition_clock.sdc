# expects mode (func, shift or mbist) to be set by the caller

# core clock
if {$mode eq "shift"} {
  set clk_period 50.0
} else {
  set clk_period 8.474
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls by mode
switch $mode {
  func {
    # functional mode holds every test control low
    set_case_analysis 0 [get_ports bist_mode]
    # the flow times scan_en, so that shift paths get hold repair
    if {![info exists ::env(SCAN_EN_FREE)]} {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
  shift {
    # scan shift opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  mbist {
    # memory BIST runs the March C- controllers at the functional clock
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
  }
  default {
    error "unknown mode $mode"
  }
}
