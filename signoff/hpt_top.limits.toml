# Fortore-HPT top level: eight slices on VDD_HP and the always-on top on VDD.
kind = "block"
kit = "asap7"
cells = 60000                         # twice the planned 30,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.8                     # top share of 2.4% at peak (3% at 1.25 times peak, with the slice's 0.6%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "slices_off", "mbist"]
period_ns = 0.892857                  # 1.12 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "slices_off", "mbist"]
period_ns = 5.0                       # 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk", "ring_clk", "tck"]
modes = ["scan_shift"]
period_ns = 10.0                      # 100 MHz shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tck"]
modes = ["func", "slices_off", "mbist"]
period_ns = 20.0                      # 50 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["ch_wlk_*"]
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ch_cpl_*", "ch_mwr_*"]
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mig_*"]
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_cpl_per_kcycle"       # completions accepted per 1,000 cycles by the slowest slice
min = 500

[[goal]]
figure = "die_area_um2"               # frozen outline at RTL freeze, 517.104 x 263.520 um (about 2:1)
max = 136268
