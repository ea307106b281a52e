source /opt/signoff/sdc.tcl

# clk and reg_clk, both from the tester in phase, since chains 8 and 9 pass
# between the two domains through lockup latches
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift: synchronizers bypassed, every flop on its chain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports m_axis_*]
set_max_fanout 8 [current_design]

# scan chains and the clk ports, 40% of the shift period
set clk_at [at_mean_arrival clk]
set_input_delay {*}$clk_at -max 20.0 [get_ports {scan_in* s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_input_delay {*}$clk_at -min 0.5 [get_ports {scan_in* s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_output_delay {*}$clk_at -max 20.0 [get_ports {scan_out* bist_done bist_fail s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_at -min 0.0 [get_ports {scan_out* bist_done bist_fail s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# register port
set reg_at [at_mean_arrival reg_clk]
set_input_delay {*}$reg_at -max 20.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_at -min 0.5 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_at -max 20.0 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$reg_at -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# resets
# With test_mode high the resets drive every flop directly. The tester drives
# them in step with the shift clocks, so they take the same 40% budget, and
# recovery and removal are checked.
set_input_delay {*}$clk_at -max 20.0 [get_ports rst_n]
set_input_delay {*}$clk_at -min 0.5 [get_ports rst_n]
set_input_delay {*}$reg_at -max 20.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_at -min 0.5 [get_ports reg_rst_n]
