# Erfurt-VRU control top
include = "signoff/vru_top.limits.toml"
design = "designs/vru_top.json"
patience = 4

[files]
synth = "build/vru_top/results/asap7/vru_top/base/1_2_yosys.v"
odb = "build/vru_top/results/asap7/vru_top/base/6_final.odb"
gds = "build/vru_top/results/asap7/vru_top/base/6_final.gds"

# Functional mode, core and register clocks
[[mode]]
name = "func"
sdc = ["constraints/vru_top_func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/vru_top_shift.sdc"]

# Lane tile, hardened once
[[macro]]
name = "vru_tile"
lef = "build/vru_tile/views/vru_tile.lef"
gds = "build/vru_tile/results/asap7/vru_tile/base/6_final.gds"
lib = { slow = "build/vru_tile/views/vru_tile_slow.lib", typical = "build/vru_tile/views/vru_tile_typical.lib", fast = "build/vru_tile/views/vru_tile_fast.lib" }

# Scan flops and chains come from the layout flow. The RTL ties each tile's
# scan_in to 0, and the chains drive it from the lockup latch or flip-flop
# before the tile. With scan_en at 0 the tile reads no scan_in, as the
# tile's own equivalence check proves with scan_in free, so the top's
# comparison holds those pins at the RTL's 0.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement, through the tiles' scan inputs"

# Scan ports in the functional mode, where scan_en holds every chain still:
# the core chains on clk and the register chain on reg_clk, at the port
# budgets of the flow's constraints
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Lockup latches that the layout flow puts on the chains between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch on the core clock follows each tile chain, so that the skew between the tiles' trees and the top's cannot break hold in shift"

# Register bits that the register map fixes (Erfurt-VRU interface,
# section Registers): bit 0 of both responses (OKAY 00, SLVERR 10), and the
# read data bits that are 0 in CTRL, FLAGS and INFO at 16 lanes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[3]", "s_axi_rdata[7]", "s_axi_rdata[8]", "s_axi_rdata[9]", "s_axi_rdata[10]", "s_axi_rdata[11]", "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "at 16 lanes the register map reads these bits as 0 in every register, and a response is OKAY (00) or SLVERR (10)"

# Address and write bits that the register map ignores: byte address bits
# [1:0], write data outside CTRL's bits [2:0] and [6:4], and strobes [3:1]
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[3]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned, only write data bits [2:0] and [6:4] are defined, and only s_axi_wstrb[0] is used"

# Supply bumps, written by flow/top_bumps.py from the frozen outline: one VDD
# and one VSS point on every M9 pair, in rows 50 um apart
[power]
sources.VDD = [
  ["M9", 6.84, 25.0],
  ["M9", 6.84, 75.0],
  ["M9", 6.84, 125.0],
  ["M9", 41.184, 25.0],
  ["M9", 41.184, 75.0],
  ["M9", 41.184, 125.0],
  ["M9", 75.528, 25.0],
  ["M9", 75.528, 75.0],
  ["M9", 75.528, 125.0],
  ["M9", 109.872, 25.0],
  ["M9", 109.872, 75.0],
  ["M9", 109.872, 125.0],
  ["M9", 144.216, 25.0],
  ["M9", 144.216, 75.0],
  ["M9", 144.216, 125.0],
  ["M9", 178.56, 25.0],
  ["M9", 178.56, 75.0],
  ["M9", 178.56, 125.0],
  ["M9", 212.904, 25.0],
  ["M9", 212.904, 75.0],
  ["M9", 212.904, 125.0],
  ["M9", 247.248, 25.0],
  ["M9", 247.248, 75.0],
  ["M9", 247.248, 125.0],
  ["M9", 281.592, 25.0],
  ["M9", 281.592, 75.0],
  ["M9", 281.592, 125.0],
  ["M9", 315.936, 25.0],
  ["M9", 315.936, 75.0],
  ["M9", 315.936, 125.0],
  ["M9", 350.28, 25.0],
  ["M9", 350.28, 75.0],
  ["M9", 350.28, 125.0],
  ["M9", 384.624, 25.0],
  ["M9", 384.624, 75.0],
  ["M9", 384.624, 125.0],
  ["M9", 418.968, 25.0],
  ["M9", 418.968, 75.0],
  ["M9", 418.968, 125.0],
  ["M9", 453.312, 25.0],
  ["M9", 453.312, 75.0],
  ["M9", 453.312, 125.0],
  ["M9", 487.656, 25.0],
  ["M9", 487.656, 75.0],
  ["M9", 487.656, 125.0],
  ["M9", 522.0, 25.0],
  ["M9", 522.0, 75.0],
  ["M9", 522.0, 125.0],
  ["M9", 556.344, 25.0],
  ["M9", 556.344, 75.0],
  ["M9", 556.344, 125.0],
]
sources.VSS = [
  ["M9", 9.24, 25.0],
  ["M9", 9.24, 75.0],
  ["M9", 9.24, 125.0],
  ["M9", 43.584, 25.0],
  ["M9", 43.584, 75.0],
  ["M9", 43.584, 125.0],
  ["M9", 77.928, 25.0],
  ["M9", 77.928, 75.0],
  ["M9", 77.928, 125.0],
  ["M9", 112.272, 25.0],
  ["M9", 112.272, 75.0],
  ["M9", 112.272, 125.0],
  ["M9", 146.616, 25.0],
  ["M9", 146.616, 75.0],
  ["M9", 146.616, 125.0],
  ["M9", 180.96, 25.0],
  ["M9", 180.96, 75.0],
  ["M9", 180.96, 125.0],
  ["M9", 215.304, 25.0],
  ["M9", 215.304, 75.0],
  ["M9", 215.304, 125.0],
  ["M9", 249.648, 25.0],
  ["M9", 249.648, 75.0],
  ["M9", 249.648, 125.0],
  ["M9", 283.992, 25.0],
  ["M9", 283.992, 75.0],
  ["M9", 283.992, 125.0],
  ["M9", 318.336, 25.0],
  ["M9", 318.336, 75.0],
  ["M9", 318.336, 125.0],
  ["M9", 352.68, 25.0],
  ["M9", 352.68, 75.0],
  ["M9", 352.68, 125.0],
  ["M9", 387.024, 25.0],
  ["M9", 387.024, 75.0],
  ["M9", 387.024, 125.0],
  ["M9", 421.368, 25.0],
  ["M9", 421.368, 75.0],
  ["M9", 421.368, 125.0],
  ["M9", 455.712, 25.0],
  ["M9", 455.712, 75.0],
  ["M9", 455.712, 125.0],
  ["M9", 490.056, 25.0],
  ["M9", 490.056, 75.0],
  ["M9", 490.056, 125.0],
  ["M9", 524.4, 25.0],
  ["M9", 524.4, 75.0],
  ["M9", 524.4, 125.0],
  ["M9", 558.744, 25.0],
  ["M9", 558.744, 75.0],
  ["M9", 558.744, 125.0],
]

# Committed hand-off views, equal to the ones that make handoff writes from
# the final database
[[rebuilt]]
committed = "views/lef/vru_top.lef"
built = "build/handoff/lef/vru_top.lef"

[[rebuilt]]
committed = "views/lib/vru_top_*.lib"
built = "build/handoff/lib/vru_top_*.lib"
