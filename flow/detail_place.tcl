source flow/common.tcl
load_stage 3_3_resize

detailed_placement
optimize_mirroring

# Setup repair on the legal placement, then legalize what it moved
estimate_parasitics -placement
repair_timing -setup
buffer_bare_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
