# ECO 1 on release 1.0: the drain turn, patched into the routed slice. The frozen table comes from the
# ECO's patch report (make eco-frozen).
include = ["signoff/hpt_slice.limits.toml", "signoff/hpt_slice.common.toml", "signoff/hpt_slice.test_mode.toml", "signoff/hpt_slice_eco1.frozen.toml"]
name = "hpt_slice-eco1"
design = "$build/eco1/src/designs/hpt_slice.json"

# The build area; an experiment's own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco1/hpt_slice/1_synth.v"
def = "$build/eco1/hpt_slice/6_final.def"
gds = "$build/eco1/hpt_slice/6_final.gds"

# ECO TARGETS
# A power-down under a lookup in every cycle at every slice, with drains of an engine that takes every
# beat at once, and the lookups during its drain
[[goal]]
figure = "bench_drain_power_down_cycles"
max = 31530

[[goal]]
figure = "bench_drain_lookup_latency_max"
max = 13
