# Bad case for the hand-off check: the port budgets call a procedure that the folder does not define; it
# exists only where the sign-off command's Tcl has been loaded beforehand.
create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_input_delay [expr {[at_mean_arrival clk] + 3.4}] -max -clock clk [get_ports {elev_tdata[0]}]
set_input_delay 0.0 -min -clock clk [get_ports {elev_tdata[0]}]
