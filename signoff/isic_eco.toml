include = "signoff/isic.limits.toml"
design = "design.json"

# Build folders: the ECO build, its kit copy and the frozen build it starts from
[vars]
eco = "build/isic_eco"
kit = "build/kit_eco"
frozen = "build/isic"

# The ECO makes no functional change, so the final netlist is compared with the frozen synthesis.
[files]
synth = "$frozen/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Outline, pins and pin order stay as frozen, and so do the M8 and M9 supply mesh and its vias. The placement keep
# holds every start cell in place, the macros among them. The ECO adds cells and resizes others where they stand;
# a resized cell that no longer fits there moves and is listed.
[frozen]
start = "$frozen/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
layers = ["M8", "M9", "V7", "V8"]
except = ["input7708"]
reason = "the repair at the new capacitance sizes the buffer of reg_wdata[0] up from BUFx2 to BUFx4, and the legalizer moves it one site west, since its neighbours are locked"

# The ECO's own target, no instance of a banned cell in the final netlist and DEF, is no figure of sign-off's. The
# project's check judges it (make check-banned), and a miss stands in signoff/pending under the key check-banned.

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
sdc = ["constraints/isic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isic_shift.sdc"]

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
from = ["u_reg_port.req_to_core", "u_reg_port.ack_to_host"]
reason = "four-phase request and acknowledge of the register port"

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
