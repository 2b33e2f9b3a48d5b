# Collector sign-off, 900 MHz grade

include = ["signoff/collector_900.limits.toml", "signoff/collector_common.toml"]
design = "design_900.json"

[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release
[files]
synth = "build/synth/collector.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"
