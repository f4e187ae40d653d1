# POWER
# The workload run prints the window of full completion load across the epoch tick
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/hpt_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hpt_slice/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpt_slice/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORTS
# Inputs come from the top's edge-strip buffers, spine registers and clock gate, and outputs drive a clamp
# and its wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The top's channel budget of 400 ps, plus about 40 ps of edge-strip buffer and wire
[[timing.port]]
name = ["cpl_*", "mwr_*"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# The top's lookup budgets of 360 ps in and 450 ps out, plus the same 40 ps
[[timing.port]]
name = ["wlk_*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.49]

# Spine signals are registered at both ends and get half a period on each side
[[timing.port]]
name = ["fwd_*", "cfg_*", "epoch*", "rst_n", "sts_*", "evt_*", "mbist_*", "scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Register files of the top, which the bench around the slice simulates
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
