# Ports, derates and clock crossings shared by every mode of isic_900: those of isic, with the crossing bounds at
# one core period of 1.111 ns.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so their arcs carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Register port crossing
# The request reaches the core through a two-flop synchronizer, and the address and write data are held until
# the core has seen it, so their delay into the core is bounded to one core period and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold is not checked across the unrelated clocks of this crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge returns through a two-flop synchronizer and the read data are held while it is high, so this
# direction is bounded the same way.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked on the way back either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

source /opt/signoff/sdc.tcl
