include = "signoff/isic.limits.toml"
design = "design.json"

[files]
synth = "build/isic/synth.v"
def = "build/isic/final.def"
gds = "build/isic/final.gds"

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
# The chip's bumps sit on a 50 um pitch over the block, each rail on its own M9 straps and the two rails 25 um
# apart. Each bump is fed as three points along the strap under its 16 um pad. The M9 straps run every 10 um for
# each rail (VSS from x = 3.66 um, VDD from 8.66 um); the bumps land on VSS at x = 13.66 um and VDD at 38.66 um,
# each every 50 um, in rows at y = 31, 81 and 131 um on the outline of 319.896 by 162 um.
[power]
mode = "func"
sources.VDD = [
  ["M9", 38.66, 25.0], ["M9", 38.66, 31.0], ["M9", 38.66, 37.0],
  ["M9", 38.66, 75.0], ["M9", 38.66, 81.0], ["M9", 38.66, 87.0],
  ["M9", 38.66, 125.0], ["M9", 38.66, 131.0], ["M9", 38.66, 137.0],
  ["M9", 88.66, 25.0], ["M9", 88.66, 31.0], ["M9", 88.66, 37.0],
  ["M9", 88.66, 75.0], ["M9", 88.66, 81.0], ["M9", 88.66, 87.0],
  ["M9", 88.66, 125.0], ["M9", 88.66, 131.0], ["M9", 88.66, 137.0],
  ["M9", 138.66, 25.0], ["M9", 138.66, 31.0], ["M9", 138.66, 37.0],
  ["M9", 138.66, 75.0], ["M9", 138.66, 81.0], ["M9", 138.66, 87.0],
  ["M9", 138.66, 125.0], ["M9", 138.66, 131.0], ["M9", 138.66, 137.0],
  ["M9", 188.66, 25.0], ["M9", 188.66, 31.0], ["M9", 188.66, 37.0],
  ["M9", 188.66, 75.0], ["M9", 188.66, 81.0], ["M9", 188.66, 87.0],
  ["M9", 188.66, 125.0], ["M9", 188.66, 131.0], ["M9", 188.66, 137.0],
  ["M9", 238.66, 25.0], ["M9", 238.66, 31.0], ["M9", 238.66, 37.0],
  ["M9", 238.66, 75.0], ["M9", 238.66, 81.0], ["M9", 238.66, 87.0],
  ["M9", 238.66, 125.0], ["M9", 238.66, 131.0], ["M9", 238.66, 137.0],
  ["M9", 288.66, 25.0], ["M9", 288.66, 31.0], ["M9", 288.66, 37.0],
  ["M9", 288.66, 75.0], ["M9", 288.66, 81.0], ["M9", 288.66, 87.0],
  ["M9", 288.66, 125.0], ["M9", 288.66, 131.0], ["M9", 288.66, 137.0],
]
sources.VSS = [
  ["M9", 13.66, 25.0], ["M9", 13.66, 31.0], ["M9", 13.66, 37.0],
  ["M9", 13.66, 75.0], ["M9", 13.66, 81.0], ["M9", 13.66, 87.0],
  ["M9", 13.66, 125.0], ["M9", 13.66, 131.0], ["M9", 13.66, 137.0],
  ["M9", 63.66, 25.0], ["M9", 63.66, 31.0], ["M9", 63.66, 37.0],
  ["M9", 63.66, 75.0], ["M9", 63.66, 81.0], ["M9", 63.66, 87.0],
  ["M9", 63.66, 125.0], ["M9", 63.66, 131.0], ["M9", 63.66, 137.0],
  ["M9", 113.66, 25.0], ["M9", 113.66, 31.0], ["M9", 113.66, 37.0],
  ["M9", 113.66, 75.0], ["M9", 113.66, 81.0], ["M9", 113.66, 87.0],
  ["M9", 113.66, 125.0], ["M9", 113.66, 131.0], ["M9", 113.66, 137.0],
  ["M9", 163.66, 25.0], ["M9", 163.66, 31.0], ["M9", 163.66, 37.0],
  ["M9", 163.66, 75.0], ["M9", 163.66, 81.0], ["M9", 163.66, 87.0],
  ["M9", 163.66, 125.0], ["M9", 163.66, 131.0], ["M9", 163.66, 137.0],
  ["M9", 213.66, 25.0], ["M9", 213.66, 31.0], ["M9", 213.66, 37.0],
  ["M9", 213.66, 75.0], ["M9", 213.66, 81.0], ["M9", 213.66, 87.0],
  ["M9", 213.66, 125.0], ["M9", 213.66, 131.0], ["M9", 213.66, 137.0],
  ["M9", 263.66, 25.0], ["M9", 263.66, 31.0], ["M9", 263.66, 37.0],
  ["M9", 263.66, 75.0], ["M9", 263.66, 81.0], ["M9", 263.66, 87.0],
  ["M9", 263.66, 125.0], ["M9", 263.66, 131.0], ["M9", 263.66, 137.0],
  ["M9", 313.66, 25.0], ["M9", 313.66, 31.0], ["M9", 313.66, 37.0],
  ["M9", 313.66, 75.0], ["M9", 313.66, 81.0], ["M9", 313.66, 87.0],
  ["M9", 313.66, 125.0], ["M9", 313.66, 131.0], ["M9", 313.66, 137.0],
]
