include = ["signoff/hpt_slice.limits.toml", "signoff/hpt_slice.common.toml", "signoff/hpt_slice.test_mode.toml"]
design = "designs/hpt_slice.json"

# The build area; an experiment's own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/hpt_slice/1_synth.v"
def = "$build/hpt_slice/6_final.def"
gds = "$build/hpt_slice/6_final.gds"

