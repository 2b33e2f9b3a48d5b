# Collector sign-off, 800 MHz grade

include = ["signoff/collector.limits.toml", "signoff/collector_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release
[files]
synth = "build/synth/collector.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"
