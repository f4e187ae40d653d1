source [file join [file dirname [info script]] clocks.sdc]

set_max_delay -from [get_cells {launch relaunch}] -to [get_clocks clk_b] 1000   ;# relaunch is not in the netlist
