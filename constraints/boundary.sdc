# Port drivers and loads

# Drive the clock ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]

# Drive and load the engine ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {eng*_valid eng*_type* eng*_data*}]
set_load 4 [get_ports eng*_ready]

# Drive and load the filter port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports flt_ready]
set_load 4 [get_ports {flt_valid flt_data*}]

# Drive and load the APB port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Load the monitor alert
set_load 10 [get_ports mon_alert]

# Drive and load the reset and test pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn test_mode scan_en scan_in*}]
set_load 10 [get_ports scan_out*]
