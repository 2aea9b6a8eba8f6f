include = "signoff/psu.limits.toml"
design = "design.json"
# 91,000 cells flat: the rtl check alone took 23 minutes on run r05, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# CROSSINGS
# Every crossing sits in the register port: a four-phase handshake through two-flop synchronizers, with address,
# write data and read data held stable while the request or acknowledge is up.

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_request", "u_regs.reg_acknowledge"]
reason = "request and acknowledge of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_regs.held_rdata"]
reason = "held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "prim_data[96]", "prim_data[97]", "prim_data[98]", "prim_data[99]", "prim_data[100]", "prim_data[101]", "prim_data[102]", "prim_data[103]",
  "prim_data[104]", "prim_data[105]", "prim_data[106]", "prim_data[107]", "prim_data[108]", "prim_data[109]", "prim_data[110]", "prim_data[111]",
  "prim_data[112]", "prim_data[113]", "prim_data[114]", "prim_data[115]", "prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]",
  "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]", "prim_data[125]", "prim_data[126]", "prim_data[127]",
  "prim_data[224]", "prim_data[225]", "prim_data[226]", "prim_data[227]", "prim_data[228]", "prim_data[229]", "prim_data[230]", "prim_data[231]",
  "prim_data[232]", "prim_data[233]", "prim_data[234]", "prim_data[235]", "prim_data[236]", "prim_data[237]", "prim_data[238]", "prim_data[239]",
  "prim_data[240]", "prim_data[241]", "prim_data[242]", "prim_data[243]", "prim_data[244]", "prim_data[245]", "prim_data[246]", "prim_data[247]",
  "prim_data[248]", "prim_data[249]", "prim_data[250]", "prim_data[251]", "prim_data[252]", "prim_data[253]", "prim_data[254]", "prim_data[255]",
  "prim_data[352]", "prim_data[353]", "prim_data[354]", "prim_data[355]", "prim_data[356]", "prim_data[357]", "prim_data[358]", "prim_data[359]",
  "prim_data[360]", "prim_data[361]", "prim_data[362]", "prim_data[363]", "prim_data[364]", "prim_data[365]", "prim_data[366]", "prim_data[367]",
  "prim_data[368]", "prim_data[369]", "prim_data[370]", "prim_data[371]", "prim_data[372]", "prim_data[373]", "prim_data[374]", "prim_data[375]",
  "prim_data[376]", "prim_data[377]", "prim_data[378]", "prim_data[379]", "prim_data[380]", "prim_data[381]", "prim_data[382]", "prim_data[383]",
]
reason = "the 1/w field of each vertex is accepted and not used by this revision, whose descriptor has no 1/w plane"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a tester pin with no function in this revision; scan_en alone selects the shift path"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has a writable field above bit 12, so synthesis removes those bits of the held write data"

# POWER
# Each rail is fed as the chip's bumps would feed it: bumps 50 um apart, VDD centred on (25, 25) um and VSS on
# (50, 50) um, each moved to the nearest M9 strap of its net. A bump's 16 um pad joins the strap under it along
# its whole length, which three points 6 um apart stand for. Every bump whose centre lies inside the die counts:
# the VSS row at y = 150 um and the VSS column at x = 300 um (on the strap at 298.08 um), whose pads the edges
# cut; the VSS row at y = 0 and column at x = 0 lie on the die's edge and are left out. The column at x = 300 um
# was missing until run r12s, whose east strip read 27 to 36 mV of VSS drop 52 um from the nearest VSS column.

[power]
sources.VDD = [
  ["M9", 25.92, 19.0], ["M9", 25.92, 25.0], ["M9", 25.92, 31.0], ["M9", 25.92, 69.0], ["M9", 25.92, 75.0],
  ["M9", 25.92, 81.0], ["M9", 25.92, 119.0], ["M9", 25.92, 125.0], ["M9", 25.92, 131.0], ["M9", 77.76, 19.0],
  ["M9", 77.76, 25.0], ["M9", 77.76, 31.0], ["M9", 77.76, 69.0], ["M9", 77.76, 75.0], ["M9", 77.76, 81.0],
  ["M9", 77.76, 119.0], ["M9", 77.76, 125.0], ["M9", 77.76, 131.0], ["M9", 120.96, 19.0], ["M9", 120.96, 25.0],
  ["M9", 120.96, 31.0], ["M9", 120.96, 69.0], ["M9", 120.96, 75.0], ["M9", 120.96, 81.0], ["M9", 120.96, 119.0],
  ["M9", 120.96, 125.0], ["M9", 120.96, 131.0], ["M9", 172.80, 19.0], ["M9", 172.80, 25.0], ["M9", 172.80, 31.0],
  ["M9", 172.80, 69.0], ["M9", 172.80, 75.0], ["M9", 172.80, 81.0], ["M9", 172.80, 119.0], ["M9", 172.80, 125.0],
  ["M9", 172.80, 131.0], ["M9", 224.64, 19.0], ["M9", 224.64, 25.0], ["M9", 224.64, 31.0], ["M9", 224.64, 69.0],
  ["M9", 224.64, 75.0], ["M9", 224.64, 81.0], ["M9", 224.64, 119.0], ["M9", 224.64, 125.0], ["M9", 224.64, 131.0],
  ["M9", 276.48, 19.0], ["M9", 276.48, 25.0], ["M9", 276.48, 31.0], ["M9", 276.48, 69.0], ["M9", 276.48, 75.0],
  ["M9", 276.48, 81.0], ["M9", 276.48, 119.0], ["M9", 276.48, 125.0], ["M9", 276.48, 131.0],
]
sources.VSS = [
  ["M9", 47.52, 44.0], ["M9", 47.52, 50.0], ["M9", 47.52, 56.0], ["M9", 47.52, 94.0], ["M9", 47.52, 100.0],
  ["M9", 47.52, 106.0], ["M9", 47.52, 143.2], ["M9", 47.52, 149.2], ["M9", 99.36, 44.0], ["M9", 99.36, 50.0],
  ["M9", 99.36, 56.0], ["M9", 99.36, 94.0], ["M9", 99.36, 100.0], ["M9", 99.36, 106.0], ["M9", 99.36, 143.2],
  ["M9", 99.36, 149.2], ["M9", 151.20, 44.0], ["M9", 151.20, 50.0], ["M9", 151.20, 56.0], ["M9", 151.20, 94.0],
  ["M9", 151.20, 100.0], ["M9", 151.20, 106.0], ["M9", 151.20, 143.2], ["M9", 151.20, 149.2], ["M9", 203.04, 44.0],
  ["M9", 203.04, 50.0], ["M9", 203.04, 56.0], ["M9", 203.04, 94.0], ["M9", 203.04, 100.0], ["M9", 203.04, 106.0],
  ["M9", 203.04, 143.2], ["M9", 203.04, 149.2], ["M9", 246.24, 44.0], ["M9", 246.24, 50.0], ["M9", 246.24, 56.0],
  ["M9", 246.24, 94.0], ["M9", 246.24, 100.0], ["M9", 246.24, 106.0], ["M9", 246.24, 143.2], ["M9", 246.24, 149.2],
  ["M9", 298.08, 44.0], ["M9", 298.08, 50.0], ["M9", 298.08, 56.0], ["M9", 298.08, 94.0], ["M9", 298.08, 100.0],
  ["M9", 298.08, 106.0], ["M9", 298.08, 143.2], ["M9", 298.08, 149.2],
]
