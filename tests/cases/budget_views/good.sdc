# Budgets of the small view
source /opt/signoff/sdc.tcl
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.0 [get_ports ready]
set_input_delay {*}$outside -min -0.2 [get_ports ready]
set_input_delay -clock clk -max 4.0 [get_ports data*]
set_input_delay -clock clk -min 0.0 [get_ports data*]
