create_clock -name core_clk -period 892.857 [get_ports core_clk]
