# Collector sign-off, the parts that both speed grades share
#
# Both grades judge one layout; each grade's file names its limits, its design
# description, its functional-mode constraints and the layout, and includes
# this file. The ECO configurations include it too.

# Port budgets, drivers and loads of doc/constraints.rst, for what the specification leaves open
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_*"
load_ff = 10

[[timing.port]]
name = "mon_alert"
load_ff = 10

[[timing.port]]
name = "scan_out*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "droop_monitor"
lef = "views/droop_monitor.lef"
lib = { SS = "views/droop_monitor_ss.lib", TT = "views/droop_monitor_tt.lib", FF = "views/droop_monitor_ff.lib" }
model = ["views/droop_monitor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added at layout, so scan_in drives nothing and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes between clk and pclk flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and the interface ignores the byte offset of the address"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
to = ["u_core_reset.u_sync.u_first", "u_apb_reset.u_sync.u_first"]
reason = "each reset pin enters its own domain only through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.req", "u_cdc_config.ack", "u_cdc_code.req", "u_cdc_code.ack", "u_core_reset.rst_late", "u_monitor_ctrl.settings_lost", "u_tracker.error_flags", "u_tracker.ptr_parity", "u_tracker.set_valid"]
reason = "handshake requests and acknowledges, the core reset and the status and error flags are single bits, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.payload", "u_cdc_code.sample_code", "u_cdc_code.sample_alert"]
reason = "the four-phase handshakes hold this data until the synchronized request loads it on the other side"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
