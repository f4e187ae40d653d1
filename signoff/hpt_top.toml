# The bump feed points for the IR analysis come from scripts/bump_map.py (make bumps)
include = ["signoff/hpt_top.limits.toml", "signoff/hpt_top.common.toml", "signoff/hpt_top.bumps.toml"]
design = "design.json"

# The build area; an experiment's own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/hpt_top/1_synth.v"
def = "$build/hpt_top/6_final.def"
gds = "$build/hpt_top/6_final.gds"

# The hardened slice, by its routed views
[[macro]]
name = "hpt_slice"
lef = "$build/hpt_slice/views/hpt_slice.lef"
gds = "$build/hpt_slice/6_final.gds"
lib = { slow = "$build/hpt_slice/views/hpt_slice_slow.lib", typical = "$build/hpt_slice/views/hpt_slice_typical.lib", fast = "$build/hpt_slice/views/hpt_slice_fast.lib" }

