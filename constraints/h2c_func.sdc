# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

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
# Functional mode: shift and test controls are held low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {out_valid out_last out_data[*]}]

source /opt/signoff/sdc.tcl

# INPUT STREAM (clk, west)
set core_edge [at_mean_arrival clk]
set stream_in [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core_edge -max 375 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 375 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# OUTPUT STREAM (clk, east)
set stream_out [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_edge -max 415 $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out
set_input_delay {*}$core_edge -max 415 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]

# SCAN PORTS (clk)
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT (reg_clk, south)
set port_edge [at_mean_arrival reg_clk]
set port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$port_edge -max 1800 $port_in
set_input_delay {*}$port_edge -min 0 $port_in
set_output_delay {*}$port_edge -max 1800 $port_out
set_output_delay {*}$port_edge -min 0 $port_out

# RESETS
# rst_n is asserted without a clock and enters the core through a two-stage synchronizer, so it is bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, since its first synchronizer stage may go metastable
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n enters the register port through its own synchronizer, bounded by one register-port period
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on the asynchronous register-port reset
set_false_path -hold -from [get_ports reg_rst_n]
# reg_rst_n also masks the request where it enters the core's request synchronizer, which one core period bounds
set_max_delay 833 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells u_reg_port.u_req_sync.stage1*]

# CLOCK CROSSINGS
# The registered request reaches the core through a two-stage synchronizer, and the registered address, data and write flag are read only after the synchronized request, so they are bounded by one core period instead of being timed against unrelated edges
set port_registers [get_cells {u_reg_port.port_req* u_reg_port.port_we* u_reg_port.port_addr* u_reg_port.port_wdata*}]
set_max_delay 833 -ignore_clock_latency -from $port_registers -to [get_clocks clk]
# The core samples the port registers only once they have settled, so no hold check
set_false_path -hold -from $port_registers -to [get_clocks clk]
# The core acknowledge returns through a two-stage synchronizer, and the core read data has been still since the access when reg_rdata loads it, so both are bounded by one core period
set port_capture [get_cells {u_reg_port.u_ack_sync.stage1* u_reg_port.reg_rdata*}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $port_capture
# No hold check into the acknowledge synchronizer and the read-data register, which load only from settled values
set_false_path -hold -from [get_clocks clk] -to $port_capture

# SCAN LOCKUP LATCHES
# The chains are stitched after placement, so the latches exist only from then on
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  # A lockup latch feeds only the scan input of a flop of the other clock, which functional mode never selects, so it is bounded by one core period instead of being timed against unrelated edges
  set_max_delay 833 -ignore_clock_latency -from $lockup_latches
  # No hold check from the lockup latches in functional mode
  set_false_path -hold -from $lockup_latches
}
