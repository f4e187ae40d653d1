current_design block
set_units -time ps -capacitance fF
create_clock -name clk -period 200.000 [get_ports {clk}]
set_clock_uncertainty -setup 10.000 clk
set_clock_uncertainty -hold 2.000 clk
set_propagated_clock [get_clocks {clk}]
set_load -pin_load 4.000 [get_ports {out}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
source tests/cases/handoff_sdc/sdc/sources/budgets.sdc
