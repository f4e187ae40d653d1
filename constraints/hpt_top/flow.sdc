set mode flow
source [file join [file dirname [info script]] top.sdc]

# scan_en and test_mode are held by case analysis in every timed mode. Layout leaves them free only so
# that shift paths get hold repair, so no setup path starts at them, and they are not timed into the
# ring and TCK registers against core_clk.
set_false_path -setup -from [get_ports {scan_en test_mode}]                      ;# static in every timed mode
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {ring_clk tck}]
