# Collector sign-off, 900 MHz grade with the alert hold ECO

include = ["signoff/collector_900.limits.toml", "signoff/collector_common.toml", "signoff/alert_hold_common.toml"]
design = "build/alert_hold/design_900.json"

[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
