current_design block
set_units -time ps -capacitance fF
create_clock -name clk -period 200.000 [get_ports {clk}]
set_clock_uncertainty -setup 10.000 clk
set_clock_uncertainty -hold 2.000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 50.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CK}] [get_ports {in}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CK}] [get_ports {in}]
set_output_delay 60.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_second/CK}] [get_ports {out}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_second/CK}] [get_ports {out}]
set_load -pin_load 4.000 [get_ports {out}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
