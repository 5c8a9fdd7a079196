# Register-port reset in scan shift mode
# The tester holds reg_rst_n high for the whole shift. Timed there with the shift budget of 2 ns, the pin's paths into
# the core's synchronizer and the register port's would have to cross between the clocks within their 1.25 ns bound.
set_case_analysis 1 [get_ports reg_rst_n]
