create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 3000 [get_ports clk_b]
set_input_delay -clock clk_a 100 [get_ports d]
set_output_delay -clock clk_b 100 [get_ports q]
