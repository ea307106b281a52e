# expects mode and the clk clock from bpa_partition_clock.sdc

source /opt/signoff/sdc.tcl

# boundary electricals
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 $outputs
set_max_fanout 8 [current_design]

# The timing views leave the clock port undriven, because write_timing_model
# would add the driver's delay to every arc that the top then sees.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# Every data port is registered on both sides of the boundary, so the top and
# the partition share the period. The outside gets 40% each way, enough for a
# register in the spine and about 1.5 mm of buffered wire to the pin, and the
# partition keeps 60% for the path from its pins to the registers behind them.
set outside [at_mean_arrival clk]
set budget [expr {0.40 * $clk_period}]
set hold_budget [expr {0.01 * $clk_period}]

# broadcast
set broadcast [get_ports {bc_valid bc_first bc_last bc_mask* bc_bin* bc_sample* bc_position*}]
set_input_delay {*}$outside -max $budget $broadcast
set_input_delay {*}$outside -min $hold_budget $broadcast
set_output_delay {*}$outside -max $budget [get_ports bc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bc_ready]

# configuration and slot control
set control [get_ports {cfg_* slot_* retire_req retire_slot* rst_n}]
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min $hold_budget $control
set_output_delay {*}$outside -max $budget [get_ports {retire_done chirp_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {retire_done chirp_done}]

# retired pixels
set_input_delay {*}$outside -max $budget [get_ports ret_ready]
set_input_delay {*}$outside -min $hold_budget [get_ports ret_ready]
set retired [get_ports {ret_valid ret_last ret_data*}]
set_output_delay {*}$outside -max $budget $retired
set_output_delay {*}$outside -min 0.0 $retired

# test
set test [get_ports {scan_en scan_in* bist_mode}]
set_input_delay {*}$outside -max $budget $test
set_input_delay {*}$outside -min $hold_budget $test
set test_results [get_ports {scan_out* bist_done bist_fail}]
set_output_delay {*}$outside -max $budget $test_results
set_output_delay {*}$outside -min 0.0 $test_results
