# Collector sign-off, 800 MHz grade with the alert hold ECO

include = ["signoff/collector.limits.toml", "signoff/collector_common.toml", "signoff/alert_hold_common.toml"]
design = "build/alert_hold/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
