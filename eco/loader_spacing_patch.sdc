# Arrival times in the routed block at SS, after the clock: flop outputs early, the stream's inputs after their
# budget, and the core reset after its buffer tree. The counter outputs keep 350 ps for the wires of cells placed
# wherever the routed layout has room, and for the skew between the leaves that the new flops join.
create_clock -name clk -period 833
set_input_delay 90 -clock clk [all_inputs]
set_input_delay 430 -clock clk [get_ports {in_valid in_last}]
set_input_delay 450 -clock clk [get_ports in_ready]
set_input_delay 300 -clock clk [get_ports rst]
set_output_delay 350 -clock clk [get_ports {since_kept_d* spacing_open_d}]
set_output_delay 100 -clock clk [get_ports kept_d]
