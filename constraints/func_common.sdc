# Functional mode of both speed grades
#
# The grade's file sets core_period, the core clock's period in ps, and
# sources this file.

# Define the clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because their views carry no spread between corners
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */droop_monitor}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */droop_monitor}]

# Tie off the test controls
# Scan shift is off in normal operation, where the chip top ties scan_en low.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in normal operation, so the bypass is off.
set_case_analysis 0 [get_ports test_mode]

# Set drivers and loads
source [file join [file dirname [info script]] boundary.sdc]

# Take port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# Budget the engine ports
set engine_in [get_ports {eng*_valid eng*_type* eng*_data*}]
set_input_delay {*}$core -max 500 $engine_in
set_input_delay {*}$core -min 0 $engine_in
set_output_delay {*}$core -max 500 [get_ports eng*_ready]
set_output_delay {*}$core -min 0 [get_ports eng*_ready]

# Budget the filter port
set_input_delay {*}$core -max 560 [get_ports flt_ready]
set_input_delay {*}$core -min 0 [get_ports flt_ready]
set_output_delay {*}$core -max 560 [get_ports {flt_valid flt_data*}]
set_output_delay {*}$core -min 0 [get_ports {flt_valid flt_data*}]

# Budget the monitor alert
set_output_delay {*}$core -max 680 [get_ports mon_alert]
set_output_delay {*}$core -min 0 [get_ports mon_alert]

# Budget the APB port
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 4500 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set_output_delay {*}$bus -max 4500 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# Budget the test pins
set test_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound the clock domain crossings
# The four-phase handshakes hold their data until the request has passed two
# synchronizer stages, so one core period bounds every crossing and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the asynchronous resets
# With test_mode at 0 each reset pin drives only the first flop of its
# two-flop synchronizer. Like any asynchronous input into a synchronizer, it is
# bounded by one period of its own domain, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
