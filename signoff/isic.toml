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
# apart. Each bump is fed as three points along the strap under its 16 um pad. The points follow the M9 straps
# of the power grid (VSS from x = 14.66 um, VDD from 39.66 um, each every 50 um) and the bump rows at y = 31, 81
# and 131 um on the outline of 319.896 by 162 um.
[power]
mode = "func"
sources.VDD = [
  ["M9", 39.66, 25.0], ["M9", 39.66, 31.0], ["M9", 39.66, 37.0],
  ["M9", 39.66, 75.0], ["M9", 39.66, 81.0], ["M9", 39.66, 87.0],
  ["M9", 39.66, 125.0], ["M9", 39.66, 131.0], ["M9", 39.66, 137.0],
  ["M9", 89.66, 25.0], ["M9", 89.66, 31.0], ["M9", 89.66, 37.0],
  ["M9", 89.66, 75.0], ["M9", 89.66, 81.0], ["M9", 89.66, 87.0],
  ["M9", 89.66, 125.0], ["M9", 89.66, 131.0], ["M9", 89.66, 137.0],
  ["M9", 139.66, 25.0], ["M9", 139.66, 31.0], ["M9", 139.66, 37.0],
  ["M9", 139.66, 75.0], ["M9", 139.66, 81.0], ["M9", 139.66, 87.0],
  ["M9", 139.66, 125.0], ["M9", 139.66, 131.0], ["M9", 139.66, 137.0],
  ["M9", 189.66, 25.0], ["M9", 189.66, 31.0], ["M9", 189.66, 37.0],
  ["M9", 189.66, 75.0], ["M9", 189.66, 81.0], ["M9", 189.66, 87.0],
  ["M9", 189.66, 125.0], ["M9", 189.66, 131.0], ["M9", 189.66, 137.0],
  ["M9", 239.66, 25.0], ["M9", 239.66, 31.0], ["M9", 239.66, 37.0],
  ["M9", 239.66, 75.0], ["M9", 239.66, 81.0], ["M9", 239.66, 87.0],
  ["M9", 239.66, 125.0], ["M9", 239.66, 131.0], ["M9", 239.66, 137.0],
  ["M9", 289.66, 25.0], ["M9", 289.66, 31.0], ["M9", 289.66, 37.0],
  ["M9", 289.66, 75.0], ["M9", 289.66, 81.0], ["M9", 289.66, 87.0],
  ["M9", 289.66, 125.0], ["M9", 289.66, 131.0], ["M9", 289.66, 137.0],
]
sources.VSS = [
  ["M9", 14.66, 25.0], ["M9", 14.66, 31.0], ["M9", 14.66, 37.0],
  ["M9", 14.66, 75.0], ["M9", 14.66, 81.0], ["M9", 14.66, 87.0],
  ["M9", 14.66, 125.0], ["M9", 14.66, 131.0], ["M9", 14.66, 137.0],
  ["M9", 64.66, 25.0], ["M9", 64.66, 31.0], ["M9", 64.66, 37.0],
  ["M9", 64.66, 75.0], ["M9", 64.66, 81.0], ["M9", 64.66, 87.0],
  ["M9", 64.66, 125.0], ["M9", 64.66, 131.0], ["M9", 64.66, 137.0],
  ["M9", 114.66, 25.0], ["M9", 114.66, 31.0], ["M9", 114.66, 37.0],
  ["M9", 114.66, 75.0], ["M9", 114.66, 81.0], ["M9", 114.66, 87.0],
  ["M9", 114.66, 125.0], ["M9", 114.66, 131.0], ["M9", 114.66, 137.0],
  ["M9", 164.66, 25.0], ["M9", 164.66, 31.0], ["M9", 164.66, 37.0],
  ["M9", 164.66, 75.0], ["M9", 164.66, 81.0], ["M9", 164.66, 87.0],
  ["M9", 164.66, 125.0], ["M9", 164.66, 131.0], ["M9", 164.66, 137.0],
  ["M9", 214.66, 25.0], ["M9", 214.66, 31.0], ["M9", 214.66, 37.0],
  ["M9", 214.66, 75.0], ["M9", 214.66, 81.0], ["M9", 214.66, 87.0],
  ["M9", 214.66, 125.0], ["M9", 214.66, 131.0], ["M9", 214.66, 137.0],
  ["M9", 264.66, 25.0], ["M9", 264.66, 31.0], ["M9", 264.66, 37.0],
  ["M9", 264.66, 75.0], ["M9", 264.66, 81.0], ["M9", 264.66, 87.0],
  ["M9", 264.66, 125.0], ["M9", 264.66, 131.0], ["M9", 264.66, 137.0],
  ["M9", 314.66, 25.0], ["M9", 314.66, 31.0], ["M9", 314.66, 37.0],
  ["M9", 314.66, 75.0], ["M9", 314.66, 81.0], ["M9", 314.66, 87.0],
  ["M9", 314.66, 125.0], ["M9", 314.66, 131.0], ["M9", 314.66, 137.0],
]
