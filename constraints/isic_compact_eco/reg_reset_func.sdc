# Register-port reset into the core, functional mode. Times in ps.
# The core samples reg_rst_n through a two-flop synchronizer of its own, so the pin is also timed against clk, with
# the resets' budget.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 625 -add_delay [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports reg_rst_n]
# The pin's reg_clk budget is the register side's, and the core's path from the pin is already bound by the clk
# budget above, so the reg_clk-launched copy of that path is not timed into clk.
set_false_path -from [get_clocks reg_clk] -through [get_ports reg_rst_n] -to [get_clocks clk]
