source [file join [file dirname [info script]] clocks.sdc]

set_max_delay -from [get_cells launch] -to [get_clocks clk_b] 1000   ;# into the first stage
set_false_path -hold -from [get_cells launch] -to [get_clocks clk_b] ;# crossing, no hold
