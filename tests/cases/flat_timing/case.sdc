# Flat timing case constraints

# Define the clock, in ps
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Set drivers and loads, in fF
set_load 4.0 [get_ports dout]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports din]

# Budget the ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300.0 [get_ports din]
set_input_delay {*}$outside -min 150.0 [get_ports din]
set_output_delay {*}$outside -max 300.0 [get_ports dout]
set_output_delay {*}$outside -min 0.0 [get_ports dout]
