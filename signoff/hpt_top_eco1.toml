# ECO 1 on release 1.0 at the top: the base flow's top layout, with the patched slice's views and GDS
include = ["signoff/hpt_top.limits.toml", "signoff/hpt_top.common.toml", "signoff/hpt_top.bumps.toml"]
name = "hpt_top-eco1"
design = "$build/eco1/src/design.json"

# The build area; an experiment's own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco1/hpt_top/1_synth.v"
def = "$build/eco1/hpt_top/6_final.def"
gds = "$build/eco1/hpt_top/6_final.gds"

# The patched slice, by its routed views and its own ECO run
[[macro]]
name = "hpt_slice"
lef = "$build/eco1/hpt_slice/views/hpt_slice.lef"
gds = "$build/eco1/hpt_slice/6_final.gds"
lib = { slow = "$build/eco1/hpt_slice/views/hpt_slice_slow.lib", typical = "$build/eco1/hpt_slice/views/hpt_slice_typical.lib", fast = "$build/eco1/hpt_slice/views/hpt_slice_fast.lib" }
report = "$build/signoff/hpt_slice-eco1/report.json"

# The top's own layout is the base flow's, byte for byte: the sign-off refuses a start that is the final layout
# itself, so the frozen check starts from the base flow's netlist, and the ECO stage checks the layout's copy
[frozen]
start = "$build/hpt_top/6_final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top's own layout is the base flow's; only the slice inside it changes"

# ECO TARGETS
# A power-down under a lookup in every cycle at every slice, with drains of an engine that takes every
# beat at once, and the lookups during its drain
[[goal]]
figure = "bench_drain_power_down_cycles"
max = 31530

[[goal]]
figure = "bench_drain_lookup_latency_max"
max = 13
