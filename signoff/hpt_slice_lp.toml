# Release 1.2: release 1.1's slice with register-bank clock gates, laid out anew from synthesis on the released
# floorplan, pins and grid
include = ["signoff/hpt_slice.limits.toml", "signoff/hpt_slice.common.toml"]
name = "hpt_slice-lp"
design = "$build/lp/src/designs/hpt_slice.json"

# The build area; an experiment's own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lp/hpt_slice/1_synth.v"
def = "$build/lp/hpt_slice/6_final.def"
gds = "$build/lp/hpt_slice/6_final.gds"

# The top places the slice by its abstract, which stays release 1.1's
[frozen]
start = "$build/eco1/hpt_slice/6_final.def"
keep = ["pins", "outline"]
reason = "the slice is laid out anew, and its pins and outline are the abstract that the released top places"

# RELEASE 1.2 TARGETS
# Power in the bench's peak window, 15% below release 1.1's 29.44 mW
[[goal]]
figure = "power_mw"
max = 25.0

# A power-down under a lookup in every cycle at every slice, with drains of an engine that takes every
# beat at once, and the lookups during its drain
[[goal]]
figure = "bench_drain_power_down_cycles"
max = 31530

[[goal]]
figure = "bench_drain_lookup_latency_max"
max = 13
