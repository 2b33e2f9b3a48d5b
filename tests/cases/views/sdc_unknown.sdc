# Constraints naming objects that the block lacks

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Budget a fifth engine, which the block does not have
set_input_delay 500 -clock clk [get_ports eng4_valid]

# Refer an output to a register that does not exist
set_output_delay 500 -clock clk -reference_pin [get_pins {u_ingress0.no_such_register/CLK}] [get_ports eng0_ready]
