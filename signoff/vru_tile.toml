# Erfurt-VRU lane tile
include = "signoff/vru_tile.limits.toml"
design = "designs/vru_tile.json"

[files]
synth = "build/vru_tile/results/asap7/vru_tile/base/1_2_yosys.v"
odb = "build/vru_tile/results/asap7/vru_tile/base/6_final.odb"
gds = "build/vru_tile/results/asap7/vru_tile/base/6_final.gds"

# Bench at the tile's own ports. The top bench, which tests the tile where it
# stands, sees none of them, so this one checks lane_sum and node_sum in
# every cycle, including those without a valid sum.
[[extra_bench]]
top = "vru_tile_tb"
files = ["tb/vru_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Functional mode at the core clock
[[mode]]
name = "func"
sdc = ["constraints/vru_tile_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/vru_tile_shift.sdc"]

# Scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into four chains after placement"

# Tile port budgets, from the placement of the spine registers around the tile

# Beat data from the element port registers beside the north pins
[[timing.port]]
name = ["lane_data*", "lane_active"]
modes = ["func"]
input_ns = [-0.02, 0.15]

# Beat valid and last, broadcast across the die
[[timing.port]]
name = ["lane_valid", "lane_last"]
modes = ["func"]
input_ns = [-0.02, 0.5]

# Node operands from the hop register beside the south pins
[[timing.port]]
name = ["node_valid", "node_a*", "node_b*", "node_flags*"]
modes = ["func"]
input_ns = [-0.02, 0.14]

# Reset from the reset register copy beside the tile
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.02, 0.25]

# Scan enable and scan inputs, idle in this mode
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

# Sums to hop registers up to three tile columns away, clocked with the tile
[[timing.port]]
name = ["lane_sum*", "node_sum*"]
modes = ["func"]
output_ns = [-0.05, 0.45]

# Scan outputs, idle in this mode
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Scan shift: scan links through a lockup latch of the top, open from the
# falling edge, and every port against the 10 ns tester clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Committed hand-off views, equal to the ones that make handoff copies from
# the top flow's view stage
[[rebuilt]]
committed = "views/lef/vru_tile.lef"
built = "build/handoff/lef/vru_tile.lef"

[[rebuilt]]
committed = "views/lib/vru_tile_*.lib"
built = "build/handoff/lib/vru_tile_*.lib"
