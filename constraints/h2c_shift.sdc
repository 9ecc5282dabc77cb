# CLOCKS
# Both clocks come from the tester's one scan clock, in phase, so they are timed as related clocks and the lockup latch between their chains is checked
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 100 -clock_path [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]

# MODE
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives the resets straight past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {out_valid out_last out_data[*]}]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester drives and samples the chains at a fifth of the period, against the core clock
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The other ports hold still during shift, and are timed at the same fifth of the period so that no path is left unconstrained
set core_inputs [get_ports {in_valid in_last in_data[*] out_ready rst_n}]
set core_outputs [get_ports {in_ready out_valid out_last out_data[*]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set port_edge [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set port_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$port_edge -max 2000 $port_inputs
set_input_delay {*}$port_edge -min 0 $port_inputs
set_output_delay {*}$port_edge -max 2000 $port_outputs
set_output_delay {*}$port_edge -min 0 $port_outputs
