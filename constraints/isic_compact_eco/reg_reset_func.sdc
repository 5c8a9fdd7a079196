# Register-port reset into the core, functional mode. Times in ps.
# The core samples reg_rst_n through a two-flop synchronizer of its own, so the pin takes the resets' budget against
# each clock that it reaches. Against reg_clk this replaces the register port's 2.0 ns, so that the path into clk
# also keeps the 1.25 ns bound of the crossings.
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 625 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0 [get_ports reg_rst_n]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 625 -add_delay [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports reg_rst_n]
