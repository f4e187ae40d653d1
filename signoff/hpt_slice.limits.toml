# Fortore-HPT channel slice, one hardened partition placed eight times.
kind = "block"
kit = "asap7"
cells = 72000                         # twice the planned 36,000 instances of one slice

[limits]
ir_drop_pct = 0.6                     # slice share of 2.4% at peak (3% at 1.25 times peak, with the top's 1.8%)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.892857                  # 1.12 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0                      # 100 MHz shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_cpl_per_kcycle"       # completions accepted per 1,000 cycles, full offered load
min = 500

[[goal]]
figure = "die_area_um2"               # frozen outline at RTL freeze, 111.456 x 112.320 um at 66% utilization
max = 12519
