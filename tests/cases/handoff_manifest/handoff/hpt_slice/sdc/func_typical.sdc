current_design hpt_slice
# hpt_slice at the typical corner, as the timer holds constraints/hpt_slice/func.sdc
set_units -time ps -capacitance fF
create_clock -name core_clk -period 892.857 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 440.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_wbq.valid_q/CLK}] [get_ports {cpl_valid}]
