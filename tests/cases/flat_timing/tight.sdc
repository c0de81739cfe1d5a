create_clock -name clk -period 60 [get_ports clk]
set_input_delay 50 -clock clk [get_ports d]
set_output_delay 50 -clock clk [get_ports q]
