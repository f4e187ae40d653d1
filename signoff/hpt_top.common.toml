# POWER
# The workload run prints the window of full completion load across the epoch tick
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/hpt_top/func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/hpt_top/slices_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hpt_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpt_top/mbist.sdc"]


[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "core reset, asserted and released 2 to 3 core cycles after the pin changes, through a two-flop synchronizer without asynchronous clear; it needs the core clock running"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice_*.rst_n", "u_merge_*.head_entry", "u_merge_*.head_valid", "u_merge_*.spare_entry", "u_merge_*.spare_valid", "u_regs.drained_q", "u_regs.idle_q", "u_regs.slice_event", "u_regs.wlk_idle_q", "u_mbist.done_q", "u_mbist.fail_q", "u_supply_seq.drained_q", "u_supply_seq.idle_q", "u_supply_seq.wlk_idle_q", "u_mig.forward_wait", "u_ring_top.core_rsp_data"]
reason = "the core reset pin forces isolation on and the slice resets low without a clock; a register behind a clamp may take the change at any point, and the synchronized core reset clears it, or the valid bit that qualifies it, 2 to 3 cycles later; the top ring node's response data register has no reset and may load SEQ_STATUS as the pin changes its iso_en and hp_switch_en bits, and the acknowledge then holds it stable until the ring side takes it on the synchronized acknowledge; at the pin's release the sequencer's registers still hold isolation on and the slices in reset, so nothing behind the pin changes then"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
reason = "ring reset, asserted and released 2 to 3 ring cycles after the pin changes, through a two-flop synchronizer without asynchronous clear; it needs the ring clock running"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tck_reset_sync.stage"]
reason = "TAP reset into the TCK-domain reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.ctrl_run", "u_tap.ir", "u_tap.ir_shift", "u_tap.run_blocked", "u_tap.tap_state", "u_tap.tdo_q"]
reason = "the TAP state, instruction register, MBIST run bit and TDO register reset asynchronously on trst_n so that it acts without TCK; the tester releases trst_n with TCK stopped"

[[crossing]]
scheme = "synchroniser"
from = ["hp_power_good"]
to = ["u_supply_seq.u_power_good_sync.stage"]
reason = "power-good of the switched rail, two-flop synchronizer into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.accepted_q", "u_mbist.done_q", "u_ring_*.core_ack", "u_ring_*.core_ready", "u_ring_*.ring_req", "u_ring_top.core_ack", "u_ring_top.core_ready", "u_ring_top.ring_req"]
reason = "four-phase handshake requests and acknowledges of the ring nodes, and the MBIST status into TCK"

[[crossing]]
scheme = "other"
from = ["u_tap.ctrl_run", "u_tap.run_blocked"]
to = ["u_bist_run_sync.stage"]
reason = "the MBIST run request is the AND of two TCK flops clocked on opposite edges, so it changes at most once in half a TCK period and cannot glitch; the bench starts and stops MBIST through the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
to = ["u_tap.dr_shift"]
reason = "fail bits are stable while done is high, and the TAP captures them only with the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_ring_*.core_rsp_data", "u_ring_*.core_rsp_error", "u_ring_top.core_rsp_data", "u_ring_top.core_rsp_error"]
reason = "register response, held while the acknowledge is high and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_*.request_header", "u_ring_*.request_write", "u_ring_*.request_data", "u_ring_top.request_header", "u_ring_top.request_write", "u_ring_top.request_data"]
reason = "register request, held while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "scan inputs change only in scan shift, which is timed in its own mode"

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Shift mode keeps the functional budgets of the channel, migration, ring and TAP inputs
[[timing.port]]
name = ["ch_wlk_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ch_cpl_*", "ch_mwr_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mig_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

# A chain may begin on a falling-edge flop, so a scan input gets a quarter of its clock's period and a scan
# output half
[[timing.port]]
name = ["scan_in*"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_pct = [0.0, 50.0]

# TDO changes on the falling edge of TCK and the tester samples it at the next rising edge, half a period
# later. In shift TCK runs at 10 ns, so TDO keeps the functional budget's share of the period (8 of 20 ns).
[[timing.port]]
name = ["tdo"]
modes = ["scan_shift"]
output_ns = [0.0, 4.0]
