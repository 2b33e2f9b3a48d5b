# Collector model in a test top

# Define the clocks
# The caller sets core_period to the grade's core period in ps, as the
# grade's functional constraints do.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
set_propagated_clock [get_clocks {clk pclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tie off the test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Set drivers and loads
source constraints/boundary.sdc

# Count the budgets from the mean clock arrival at the block's registers
# The model's arcs count from the block's clock pin, so the caller sets
# clock_insertion to that arrival for each clock.
set core [list -clock clk]
set bus [list -clock pclk]
set core_arrival $clock_insertion(clk)
set bus_arrival $clock_insertion(pclk)

# Budget the engine ports
set engine_in [get_ports {eng*_valid eng*_type* eng*_data*}]
set_input_delay {*}$core -max [expr {$core_arrival + 500}] $engine_in
set_input_delay {*}$core -min $core_arrival $engine_in
set_output_delay {*}$core -max [expr {500 - $core_arrival}] [get_ports eng*_ready]
set_output_delay {*}$core -min [expr {-$core_arrival}] [get_ports eng*_ready]

# Budget the filter port
set_input_delay {*}$core -max [expr {$core_arrival + 560}] [get_ports flt_ready]
set_input_delay {*}$core -min $core_arrival [get_ports flt_ready]
set_output_delay {*}$core -max [expr {560 - $core_arrival}] [get_ports {flt_valid flt_data*}]
set_output_delay {*}$core -min [expr {-$core_arrival}] [get_ports {flt_valid flt_data*}]

# Budget the monitor alert
set_output_delay {*}$core -max [expr {680 - $core_arrival}] [get_ports mon_alert]
set_output_delay {*}$core -min [expr {-$core_arrival}] [get_ports mon_alert]

# Budget the APB port
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$bus -max [expr {$bus_arrival + 4500}] $apb_in
set_input_delay {*}$bus -min $bus_arrival $apb_in
set_output_delay {*}$bus -max [expr {4500 - $bus_arrival}] $apb_out
set_output_delay {*}$bus -min [expr {-$bus_arrival}] $apb_out

# Budget the test pins
set test_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max [expr {$core_arrival + 500}] $test_in
set_input_delay {*}$core -min $core_arrival $test_in
set_output_delay {*}$core -max [expr {500 - $core_arrival}] [get_ports scan_out*]
set_output_delay {*}$core -min [expr {-$core_arrival}] [get_ports scan_out*]

# Bound the asynchronous resets as the block does
# Each reset pin drives only the first flop of its two-flop synchronizer,
# an asynchronous input bounded by one period of its own domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
