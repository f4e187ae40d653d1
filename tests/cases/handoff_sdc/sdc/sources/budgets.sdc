set_input_delay 50.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CK}] [get_ports {in}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CK}] [get_ports {in}]
set_output_delay 60.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_second/CK}] [get_ports {out}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_second/CK}] [get_ports {out}]
