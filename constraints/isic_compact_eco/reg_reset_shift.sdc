# Register-port reset into the core, scan shift mode. Times in ps.
# As in functional mode the pin is timed against both clocks, here with the shift budget of every port.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 -add_delay [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports reg_rst_n]
