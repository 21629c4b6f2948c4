create_clock -name clk -period 889 [get_ports clk]
set_input_delay 400 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 445 -clock clk [all_outputs]
