source flow/common.tcl
load_stage 3_2_scan_stitch

# Port buffers isolate the ports from the logic, then slew, capacitance and long wires are repaired
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_bare_inputs
repair_design
report_stage 3_3_resize

save_stage 3_3_resize
