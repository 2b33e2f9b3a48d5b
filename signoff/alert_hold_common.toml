# Alert hold ECO on release 1.2's routed database, both speed grades

[files]
synth = "build/alert_hold/synth/collector.v"
def = "build/alert_hold/flow/alert_hold.def"
gds = "build/alert_hold/flow/alert_hold.gds"

[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_monitor_ctrl.hold_count*"]
reason = "the alert hold is an ECO on release 1.2's routed database: ports, pins, outline, every placed cell and the clock tree stay; the hold counter's five new registers are the only new sinks of the tree, on the monitor unit's gated clock"

# The ECO's own targets: no released cell moves, resizes or goes, and the
# change adds the counter's 5 registers and 18 gates
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 23
