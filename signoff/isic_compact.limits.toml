# ISI canceller, one receive antenna, area-reduced derivative: the specification's limits with the derivative's outline.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is twice that, as a ceiling.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power counted in the static IR-drop analysis.
[power.macro_mw]
fakeram7_256x256 = 2.5
fakeram_256x64 = 1.0
fakeram7_128x64 = 1.0
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 1.0
fakeregfile_32x46 = 1.0
fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 1.25

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode. Each interface's budget holds for its inputs and its outputs.
[[timing.port]]
name = ["s_smp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_dec_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_tap_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_tone_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The register-port reset is a reset, not a transfer of the register port: it takes the resets' budget against each
# clock that it reaches.
[[timing.port]]
name = ["reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: cycles per symbol with every input offered ahead of need, at most 12,288 + 8,192/M.
[[goal]]
figure = "symbol_cycle_margin"
value = "12288 + 8192 / bench_macs - bench_symbol_cycles"
min = 0

# Decision loop without contention: at most 12,900 + 8,192/M cycles.
[[goal]]
figure = "decision_loop_margin"
value = "12900 + 8192 / bench_macs - bench_loop_cycles"
min = 0

# Convolver MACs: 2 planned, 2 to 4 accepted.
[[goal]]
figure = "bench_macs"
min = 2
max = 4

# Outline of the derivative, fixed: 2:1 core of 285.12 x 142.56 um, long axis west to east, 65% starting
# utilization for the 18 macros and release 1.1's synthesized cells; die 289.44 x 146.88 um.
[[goal]]
figure = "die_area_um2"
min = 42490
max = 42540

[[goal]]
figure = "die_width_um"
min = 289.39
max = 289.49

[[goal]]
figure = "die_height_um"
min = 146.83
max = 146.93
