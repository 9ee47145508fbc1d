# Bad case for the hand-off check: the port budgets still come from the sign-off helper outside the folder
create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.4 [get_ports {elev_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {elev_*}]
