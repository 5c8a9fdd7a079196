include = "signoff/isic_900.limits.toml"
design = "flow/isic_900/design.json"

# Build folders: the grade's build, the kit copy, and release 1.1's build, whose layout the grade replaces
[vars]
grade = "build/isic_900"
kit = "build/kit_eco"
release = "build/isic_reset_eco"

[files]
synth = "$grade/synth.v"
def = "$grade/final.def"
gds = "$grade/final.gds"

# Drop-in for release 1.1: outline, pins, pin order and the M8/M9 supply grid with its vias stay as there. Macro
# placement is compared by the project's floorplan check.
[frozen]
start = "$release/final.def"
keep = ["outline", "pins", "pin_order"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the 900 MHz grade is a drop-in for release 1.1 (specification, section \"Speed grade at 900 MHz\"): the modem top takes either layout, so the outline, every pin's shape, layer and place, the pin order and the top's supply grid on M8 and M9 with the vias between them and to M7 stay as in release 1.1's final layout; the cells, the clock tree and the wiring up to M7 are built anew from synthesis at 1.111 ns"

# The grade's own targets beside sign-off's: SLVT share at most 35% of cells (synthesized and final netlists), every
# chain shifts through the final netlist, the four-state run, the accumulator loop, no banned cell, and the kept
# floorplan, judged by the project's checks (make grade-checks).

# Corners on the updated kit: its cell Liberty with the ban, and its extraction rules with the new capacitance
[[corner]]
name = "SS"
role = "slow"
lib = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/isic_900/isic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isic_900/isic_shift.sdc"]

# Memories, with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v", "sim/models/sram_sp_model.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v", "sim/models/sram_sp_model.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v", "sim/models/sram_sp_model.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v", "sim/models/sram_sp_model.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v", "sim/models/sram_2p_model.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v", "sim/models/sram_2p_model.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v", "sim/models/sram_2p_model.v"]

# Clock crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_to_core", "u_reg_port.ack_to_host", "u_reg_port.core_busy"]
reason = "four-phase request and acknowledge of the register port, and the core side's busy level, which the register side reads before it takes a new request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we_held", "u_reg_port.addr_held", "u_reg_port.wdata_held", "u_reg_port.rdata_held"]
reason = "held while the synchronized request, or the synchronized acknowledge, is high"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so the two low bits select nothing"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Power
# The chip's bump array has each rail on a 50 um pitch in both directions, the two rails 25 um apart along the rows,
# in rows at y = 31, 81 and 131 um. VDD bumps are centred at x = 13.66 + 50 i um (i = 0 to 6) and VSS bumps at
# x = 38.66 + 50 i um (i = 0 to 5), so the array is regular over the whole outline of 319.896 by 162 um. Each 16 um
# bump sits midway between two M9 straps of its rail (10 um apart) and is fed as three points, 6 um apart, on each
# strap under it; the east VDD bump covers only the strap at x = 308.66 um, the last of its rail.
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.66, 25.0], ["M9", 8.66, 31.0], ["M9", 8.66, 37.0],
  ["M9", 8.66, 75.0], ["M9", 8.66, 81.0], ["M9", 8.66, 87.0],
  ["M9", 8.66, 125.0], ["M9", 8.66, 131.0], ["M9", 8.66, 137.0],
  ["M9", 18.66, 25.0], ["M9", 18.66, 31.0], ["M9", 18.66, 37.0],
  ["M9", 18.66, 75.0], ["M9", 18.66, 81.0], ["M9", 18.66, 87.0],
  ["M9", 18.66, 125.0], ["M9", 18.66, 131.0], ["M9", 18.66, 137.0],
  ["M9", 58.66, 25.0], ["M9", 58.66, 31.0], ["M9", 58.66, 37.0],
  ["M9", 58.66, 75.0], ["M9", 58.66, 81.0], ["M9", 58.66, 87.0],
  ["M9", 58.66, 125.0], ["M9", 58.66, 131.0], ["M9", 58.66, 137.0],
  ["M9", 68.66, 25.0], ["M9", 68.66, 31.0], ["M9", 68.66, 37.0],
  ["M9", 68.66, 75.0], ["M9", 68.66, 81.0], ["M9", 68.66, 87.0],
  ["M9", 68.66, 125.0], ["M9", 68.66, 131.0], ["M9", 68.66, 137.0],
  ["M9", 108.66, 25.0], ["M9", 108.66, 31.0], ["M9", 108.66, 37.0],
  ["M9", 108.66, 75.0], ["M9", 108.66, 81.0], ["M9", 108.66, 87.0],
  ["M9", 108.66, 125.0], ["M9", 108.66, 131.0], ["M9", 108.66, 137.0],
  ["M9", 118.66, 25.0], ["M9", 118.66, 31.0], ["M9", 118.66, 37.0],
  ["M9", 118.66, 75.0], ["M9", 118.66, 81.0], ["M9", 118.66, 87.0],
  ["M9", 118.66, 125.0], ["M9", 118.66, 131.0], ["M9", 118.66, 137.0],
  ["M9", 158.66, 25.0], ["M9", 158.66, 31.0], ["M9", 158.66, 37.0],
  ["M9", 158.66, 75.0], ["M9", 158.66, 81.0], ["M9", 158.66, 87.0],
  ["M9", 158.66, 125.0], ["M9", 158.66, 131.0], ["M9", 158.66, 137.0],
  ["M9", 168.66, 25.0], ["M9", 168.66, 31.0], ["M9", 168.66, 37.0],
  ["M9", 168.66, 75.0], ["M9", 168.66, 81.0], ["M9", 168.66, 87.0],
  ["M9", 168.66, 125.0], ["M9", 168.66, 131.0], ["M9", 168.66, 137.0],
  ["M9", 208.66, 25.0], ["M9", 208.66, 31.0], ["M9", 208.66, 37.0],
  ["M9", 208.66, 75.0], ["M9", 208.66, 81.0], ["M9", 208.66, 87.0],
  ["M9", 208.66, 125.0], ["M9", 208.66, 131.0], ["M9", 208.66, 137.0],
  ["M9", 218.66, 25.0], ["M9", 218.66, 31.0], ["M9", 218.66, 37.0],
  ["M9", 218.66, 75.0], ["M9", 218.66, 81.0], ["M9", 218.66, 87.0],
  ["M9", 218.66, 125.0], ["M9", 218.66, 131.0], ["M9", 218.66, 137.0],
  ["M9", 258.66, 25.0], ["M9", 258.66, 31.0], ["M9", 258.66, 37.0],
  ["M9", 258.66, 75.0], ["M9", 258.66, 81.0], ["M9", 258.66, 87.0],
  ["M9", 258.66, 125.0], ["M9", 258.66, 131.0], ["M9", 258.66, 137.0],
  ["M9", 268.66, 25.0], ["M9", 268.66, 31.0], ["M9", 268.66, 37.0],
  ["M9", 268.66, 75.0], ["M9", 268.66, 81.0], ["M9", 268.66, 87.0],
  ["M9", 268.66, 125.0], ["M9", 268.66, 131.0], ["M9", 268.66, 137.0],
  ["M9", 308.66, 25.0], ["M9", 308.66, 31.0], ["M9", 308.66, 37.0],
  ["M9", 308.66, 75.0], ["M9", 308.66, 81.0], ["M9", 308.66, 87.0],
  ["M9", 308.66, 125.0], ["M9", 308.66, 131.0], ["M9", 308.66, 137.0],
]
sources.VSS = [
  ["M9", 33.66, 25.0], ["M9", 33.66, 31.0], ["M9", 33.66, 37.0],
  ["M9", 33.66, 75.0], ["M9", 33.66, 81.0], ["M9", 33.66, 87.0],
  ["M9", 33.66, 125.0], ["M9", 33.66, 131.0], ["M9", 33.66, 137.0],
  ["M9", 43.66, 25.0], ["M9", 43.66, 31.0], ["M9", 43.66, 37.0],
  ["M9", 43.66, 75.0], ["M9", 43.66, 81.0], ["M9", 43.66, 87.0],
  ["M9", 43.66, 125.0], ["M9", 43.66, 131.0], ["M9", 43.66, 137.0],
  ["M9", 83.66, 25.0], ["M9", 83.66, 31.0], ["M9", 83.66, 37.0],
  ["M9", 83.66, 75.0], ["M9", 83.66, 81.0], ["M9", 83.66, 87.0],
  ["M9", 83.66, 125.0], ["M9", 83.66, 131.0], ["M9", 83.66, 137.0],
  ["M9", 93.66, 25.0], ["M9", 93.66, 31.0], ["M9", 93.66, 37.0],
  ["M9", 93.66, 75.0], ["M9", 93.66, 81.0], ["M9", 93.66, 87.0],
  ["M9", 93.66, 125.0], ["M9", 93.66, 131.0], ["M9", 93.66, 137.0],
  ["M9", 133.66, 25.0], ["M9", 133.66, 31.0], ["M9", 133.66, 37.0],
  ["M9", 133.66, 75.0], ["M9", 133.66, 81.0], ["M9", 133.66, 87.0],
  ["M9", 133.66, 125.0], ["M9", 133.66, 131.0], ["M9", 133.66, 137.0],
  ["M9", 143.66, 25.0], ["M9", 143.66, 31.0], ["M9", 143.66, 37.0],
  ["M9", 143.66, 75.0], ["M9", 143.66, 81.0], ["M9", 143.66, 87.0],
  ["M9", 143.66, 125.0], ["M9", 143.66, 131.0], ["M9", 143.66, 137.0],
  ["M9", 183.66, 25.0], ["M9", 183.66, 31.0], ["M9", 183.66, 37.0],
  ["M9", 183.66, 75.0], ["M9", 183.66, 81.0], ["M9", 183.66, 87.0],
  ["M9", 183.66, 125.0], ["M9", 183.66, 131.0], ["M9", 183.66, 137.0],
  ["M9", 193.66, 25.0], ["M9", 193.66, 31.0], ["M9", 193.66, 37.0],
  ["M9", 193.66, 75.0], ["M9", 193.66, 81.0], ["M9", 193.66, 87.0],
  ["M9", 193.66, 125.0], ["M9", 193.66, 131.0], ["M9", 193.66, 137.0],
  ["M9", 233.66, 25.0], ["M9", 233.66, 31.0], ["M9", 233.66, 37.0],
  ["M9", 233.66, 75.0], ["M9", 233.66, 81.0], ["M9", 233.66, 87.0],
  ["M9", 233.66, 125.0], ["M9", 233.66, 131.0], ["M9", 233.66, 137.0],
  ["M9", 243.66, 25.0], ["M9", 243.66, 31.0], ["M9", 243.66, 37.0],
  ["M9", 243.66, 75.0], ["M9", 243.66, 81.0], ["M9", 243.66, 87.0],
  ["M9", 243.66, 125.0], ["M9", 243.66, 131.0], ["M9", 243.66, 137.0],
  ["M9", 283.66, 25.0], ["M9", 283.66, 31.0], ["M9", 283.66, 37.0],
  ["M9", 283.66, 75.0], ["M9", 283.66, 81.0], ["M9", 283.66, 87.0],
  ["M9", 283.66, 125.0], ["M9", 283.66, 131.0], ["M9", 283.66, 137.0],
  ["M9", 293.66, 25.0], ["M9", 293.66, 31.0], ["M9", 293.66, 37.0],
  ["M9", 293.66, 75.0], ["M9", 293.66, 81.0], ["M9", 293.66, 87.0],
  ["M9", 293.66, 125.0], ["M9", 293.66, 131.0], ["M9", 293.66, 137.0],
]
