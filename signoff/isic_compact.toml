include = "signoff/isic_compact.limits.toml"
design = "flow/isic_compact/design.json"

# Build folders: the derivative's build and the kit copy
[vars]
compact = "build/isic_compact"
kit = "build/kit_eco"

[files]
synth = "$compact/synth.v"
def = "$compact/final.def"
gds = "$compact/final.gds"

# No [frozen] table: the derivative's layout is new, on an outline of its own (specification, section "Area-reduced
# derivative"). Its own targets beside sign-off's: the outline, pin edges and released pin order, macros and starting
# utilization against 65%, and every spare cell where the placement put it, each cluster with its full mix and ties,
# clear of macros, halos and blockages, and no chain ending on a spare flop (the floorplan check, seen to fail on a moved
# outline, a changed pin order, a spare flop at a chain's end and a cluster in a halo), SLVT share at most 35% of cells
# (synthesized and final netlists), every chain shifts through the final netlist, the four-state run, the accumulator
# loop, no banned cell, and equivalence of the synthesized and final netlists with the RTL (make compact-checks).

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
# The chip's bump array over the derivative's outline (specification, section "Area-reduced derivative"): each rail on
# a 50 um pitch in both directions, the two rails 25 um apart along the rows, in rows at y = 23.44, 73.44 and 123.44 um.
# VDD bumps are centred at x = 283.2 - 50 i um and VSS bumps at x = 258.2 - 50 i um (i = 0 to 5), six of each in each
# row, 36 bumps, so that a VDD column lies 6.24 um inside the east edge. Each 16 um bump sits midway between two M9
# straps of its rail (10 um apart) and is fed as three points, 6 um apart, on each strap under it; the east VDD bump
# overhangs the die by 1.76 um and covers only the strap at x = 278.2 um, the last of its rail.
[power]
mode = "func"
sources.VDD = [
  ["M9", 28.20, 17.44], ["M9", 28.20, 23.44], ["M9", 28.20, 29.44],
  ["M9", 28.20, 67.44], ["M9", 28.20, 73.44], ["M9", 28.20, 79.44],
  ["M9", 28.20, 117.44], ["M9", 28.20, 123.44], ["M9", 28.20, 129.44],
  ["M9", 38.20, 17.44], ["M9", 38.20, 23.44], ["M9", 38.20, 29.44],
  ["M9", 38.20, 67.44], ["M9", 38.20, 73.44], ["M9", 38.20, 79.44],
  ["M9", 38.20, 117.44], ["M9", 38.20, 123.44], ["M9", 38.20, 129.44],
  ["M9", 78.20, 17.44], ["M9", 78.20, 23.44], ["M9", 78.20, 29.44],
  ["M9", 78.20, 67.44], ["M9", 78.20, 73.44], ["M9", 78.20, 79.44],
  ["M9", 78.20, 117.44], ["M9", 78.20, 123.44], ["M9", 78.20, 129.44],
  ["M9", 88.20, 17.44], ["M9", 88.20, 23.44], ["M9", 88.20, 29.44],
  ["M9", 88.20, 67.44], ["M9", 88.20, 73.44], ["M9", 88.20, 79.44],
  ["M9", 88.20, 117.44], ["M9", 88.20, 123.44], ["M9", 88.20, 129.44],
  ["M9", 128.20, 17.44], ["M9", 128.20, 23.44], ["M9", 128.20, 29.44],
  ["M9", 128.20, 67.44], ["M9", 128.20, 73.44], ["M9", 128.20, 79.44],
  ["M9", 128.20, 117.44], ["M9", 128.20, 123.44], ["M9", 128.20, 129.44],
  ["M9", 138.20, 17.44], ["M9", 138.20, 23.44], ["M9", 138.20, 29.44],
  ["M9", 138.20, 67.44], ["M9", 138.20, 73.44], ["M9", 138.20, 79.44],
  ["M9", 138.20, 117.44], ["M9", 138.20, 123.44], ["M9", 138.20, 129.44],
  ["M9", 178.20, 17.44], ["M9", 178.20, 23.44], ["M9", 178.20, 29.44],
  ["M9", 178.20, 67.44], ["M9", 178.20, 73.44], ["M9", 178.20, 79.44],
  ["M9", 178.20, 117.44], ["M9", 178.20, 123.44], ["M9", 178.20, 129.44],
  ["M9", 188.20, 17.44], ["M9", 188.20, 23.44], ["M9", 188.20, 29.44],
  ["M9", 188.20, 67.44], ["M9", 188.20, 73.44], ["M9", 188.20, 79.44],
  ["M9", 188.20, 117.44], ["M9", 188.20, 123.44], ["M9", 188.20, 129.44],
  ["M9", 228.20, 17.44], ["M9", 228.20, 23.44], ["M9", 228.20, 29.44],
  ["M9", 228.20, 67.44], ["M9", 228.20, 73.44], ["M9", 228.20, 79.44],
  ["M9", 228.20, 117.44], ["M9", 228.20, 123.44], ["M9", 228.20, 129.44],
  ["M9", 238.20, 17.44], ["M9", 238.20, 23.44], ["M9", 238.20, 29.44],
  ["M9", 238.20, 67.44], ["M9", 238.20, 73.44], ["M9", 238.20, 79.44],
  ["M9", 238.20, 117.44], ["M9", 238.20, 123.44], ["M9", 238.20, 129.44],
  ["M9", 278.20, 17.44], ["M9", 278.20, 23.44], ["M9", 278.20, 29.44],
  ["M9", 278.20, 67.44], ["M9", 278.20, 73.44], ["M9", 278.20, 79.44],
  ["M9", 278.20, 117.44], ["M9", 278.20, 123.44], ["M9", 278.20, 129.44],
]
sources.VSS = [
  ["M9", 3.20, 17.44], ["M9", 3.20, 23.44], ["M9", 3.20, 29.44],
  ["M9", 3.20, 67.44], ["M9", 3.20, 73.44], ["M9", 3.20, 79.44],
  ["M9", 3.20, 117.44], ["M9", 3.20, 123.44], ["M9", 3.20, 129.44],
  ["M9", 13.20, 17.44], ["M9", 13.20, 23.44], ["M9", 13.20, 29.44],
  ["M9", 13.20, 67.44], ["M9", 13.20, 73.44], ["M9", 13.20, 79.44],
  ["M9", 13.20, 117.44], ["M9", 13.20, 123.44], ["M9", 13.20, 129.44],
  ["M9", 53.20, 17.44], ["M9", 53.20, 23.44], ["M9", 53.20, 29.44],
  ["M9", 53.20, 67.44], ["M9", 53.20, 73.44], ["M9", 53.20, 79.44],
  ["M9", 53.20, 117.44], ["M9", 53.20, 123.44], ["M9", 53.20, 129.44],
  ["M9", 63.20, 17.44], ["M9", 63.20, 23.44], ["M9", 63.20, 29.44],
  ["M9", 63.20, 67.44], ["M9", 63.20, 73.44], ["M9", 63.20, 79.44],
  ["M9", 63.20, 117.44], ["M9", 63.20, 123.44], ["M9", 63.20, 129.44],
  ["M9", 103.20, 17.44], ["M9", 103.20, 23.44], ["M9", 103.20, 29.44],
  ["M9", 103.20, 67.44], ["M9", 103.20, 73.44], ["M9", 103.20, 79.44],
  ["M9", 103.20, 117.44], ["M9", 103.20, 123.44], ["M9", 103.20, 129.44],
  ["M9", 113.20, 17.44], ["M9", 113.20, 23.44], ["M9", 113.20, 29.44],
  ["M9", 113.20, 67.44], ["M9", 113.20, 73.44], ["M9", 113.20, 79.44],
  ["M9", 113.20, 117.44], ["M9", 113.20, 123.44], ["M9", 113.20, 129.44],
  ["M9", 153.20, 17.44], ["M9", 153.20, 23.44], ["M9", 153.20, 29.44],
  ["M9", 153.20, 67.44], ["M9", 153.20, 73.44], ["M9", 153.20, 79.44],
  ["M9", 153.20, 117.44], ["M9", 153.20, 123.44], ["M9", 153.20, 129.44],
  ["M9", 163.20, 17.44], ["M9", 163.20, 23.44], ["M9", 163.20, 29.44],
  ["M9", 163.20, 67.44], ["M9", 163.20, 73.44], ["M9", 163.20, 79.44],
  ["M9", 163.20, 117.44], ["M9", 163.20, 123.44], ["M9", 163.20, 129.44],
  ["M9", 203.20, 17.44], ["M9", 203.20, 23.44], ["M9", 203.20, 29.44],
  ["M9", 203.20, 67.44], ["M9", 203.20, 73.44], ["M9", 203.20, 79.44],
  ["M9", 203.20, 117.44], ["M9", 203.20, 123.44], ["M9", 203.20, 129.44],
  ["M9", 213.20, 17.44], ["M9", 213.20, 23.44], ["M9", 213.20, 29.44],
  ["M9", 213.20, 67.44], ["M9", 213.20, 73.44], ["M9", 213.20, 79.44],
  ["M9", 213.20, 117.44], ["M9", 213.20, 123.44], ["M9", 213.20, 129.44],
  ["M9", 253.20, 17.44], ["M9", 253.20, 23.44], ["M9", 253.20, 29.44],
  ["M9", 253.20, 67.44], ["M9", 253.20, 73.44], ["M9", 253.20, 79.44],
  ["M9", 253.20, 117.44], ["M9", 253.20, 123.44], ["M9", 253.20, 129.44],
  ["M9", 263.20, 17.44], ["M9", 263.20, 23.44], ["M9", 263.20, 29.44],
  ["M9", 263.20, 67.44], ["M9", 263.20, 73.44], ["M9", 263.20, 79.44],
  ["M9", 263.20, 117.44], ["M9", 263.20, 123.44], ["M9", 263.20, 129.44],
]
