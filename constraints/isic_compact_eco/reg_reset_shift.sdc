# Register-port reset into the core, scan shift mode. Times in ps.
# As in functional mode, the pin is also timed against clk, with the shift budget of every port.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 -add_delay [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports reg_rst_n]
# The reg_clk-launched copy of the pin's path into clk is not timed, because the clk budget above bounds it.
set_false_path -from [get_clocks reg_clk] -through [get_ports reg_rst_n] -to [get_clocks clk]
