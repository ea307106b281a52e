source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 8.474 [get_ports clk]

# reg_clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: scan and memory test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports m_axis_*]
set_max_fanout 8 [current_design]

# chirp input
set clk_at [at_mean_arrival clk]
set_input_delay {*}$clk_at -max 3.4 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clk_at -min 0.1 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$clk_at -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$clk_at -min 0.0 [get_ports s_axis_tready]

# magnitude output
set_input_delay {*}$clk_at -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$clk_at -min 0.1 [get_ports m_axis_tready]
set_output_delay {*}$clk_at -max 4.2 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_at -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# test pins, 40% of the clk period
set_input_delay {*}$clk_at -max 3.39 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_at -min 0.085 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$clk_at -max 3.39 [get_ports {scan_out* bist_done bist_fail}]
set_output_delay {*}$clk_at -min 0.0 [get_ports {scan_out* bist_done bist_fail}]

# register port, 45% of the reg_clk period
set reg_at [at_mean_arrival reg_clk]
set_input_delay {*}$reg_at -max 18.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_at -min 0.4 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_at -max 18.0 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$reg_at -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# Both resets are asserted asynchronously and released through two-flop synchronizers,
# so they are bounded to one clk period with no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register port crosses through two-flop synchronizers on request and acknowledge,
# and its address, data and read data are held stable by the handshake. The bound keeps
# the held bits settled within one clk period of the synchronized request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
