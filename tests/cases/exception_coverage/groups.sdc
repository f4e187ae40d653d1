source [file join [file dirname [info script]] clocks.sdc]

set_clock_groups -asynchronous -group [get_clocks clk_a] -group [get_clocks clk_b]   ;# clocks are unrelated
