# Scan shift mode

# Define the clocks
# The tester drives both clocks from one 100 MHz source in phase, so paths
# between them are timed as synchronous, lockup latches included.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because their views carry no spread between corners
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */droop_monitor}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */droop_monitor}]

# Hold the test controls on
# The tester holds scan_en high for the whole shift, which selects every scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Set drivers and loads
source [file join [file dirname [info script]] boundary.sdc]

# Take port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# Budget the core clock ports at the tester share
set core_in [get_ports {eng*_valid eng*_type* eng*_data* flt_ready rst_n test_mode scan_en scan_in*}]
set core_out [get_ports {eng*_ready flt_valid flt_data* mon_alert scan_out*}]
set_input_delay {*}$core -max 4500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4500 $core_out
set_output_delay {*}$core -min 0 $core_out

# Budget the APB clock ports at the tester share
set bus_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set bus_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 4500 $bus_in
set_input_delay {*}$bus -min 0 $bus_in
set_output_delay {*}$bus -max 4500 $bus_out
set_output_delay {*}$bus -min 0 $bus_out
