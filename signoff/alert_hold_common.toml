# Alert hold ECO on release 1.2's routed database, both speed grades

[files]
synth = "build/alert_hold/synth/collector.v"
def = "build/alert_hold/flow/alert_hold.def"
gds = "build/alert_hold/flow/alert_hold.gds"

[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the alert hold is an ECO on release 1.2's routed database, which keeps the ports, pins, outline and every placed cell"

[[goal]]
figure = "cells_moved"
max = 0
