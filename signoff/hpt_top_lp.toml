# Release 1.2 at the top: the top's own layout as released, with the clock-gated slice's views and GDS
include = ["signoff/hpt_top.limits.toml", "signoff/hpt_top.common.toml", "signoff/hpt_top.bumps.toml"]
name = "hpt_top-lp"
design = "$build/lp/src/design.json"

# The build area; an experiment's own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lp/hpt_top/1_synth.v"
def = "$build/lp/hpt_top/6_final.def"
gds = "$build/lp/hpt_top/6_final.gds"

# The clock-gated slice, by its routed views and its own run
[[macro]]
name = "hpt_slice"
lef = "$build/lp/hpt_slice/views/hpt_slice.lef"
gds = "$build/lp/hpt_slice/6_final.gds"
lib = { slow = "$build/lp/hpt_slice/views/hpt_slice_slow.lib", typical = "$build/lp/hpt_slice/views/hpt_slice_typical.lib", fast = "$build/lp/hpt_slice/views/hpt_slice_fast.lib" }
report = "$build/signoff/hpt_slice-lp/report.json"

# The top's own layout is the base flow's, byte for byte: the sign-off refuses a start that is the final layout
# itself, so the frozen check starts from the base flow's netlist, and the release's own stage checks the copy
[frozen]
start = "$build/hpt_top/6_final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top's own layout is the base flow's; only the slice inside it changes"

# RELEASE 1.2 TARGETS
# Power in the bench's peak window, against release 1.1's 291.6 mW
[[goal]]
figure = "power_mw"
max = 260

# A power-down under a lookup in every cycle at every slice, with drains of an engine that takes every
# beat at once, and the lookups during its drain
[[goal]]
figure = "bench_drain_power_down_cycles"
max = 31530

[[goal]]
figure = "bench_drain_lookup_latency_max"
max = 13
