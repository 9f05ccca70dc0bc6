# Erfurt-VRU lane tile
include = "signoff/vru_tile.limits.toml"
design = "designs/vru_tile.json"

[files]
synth = "build/vru_tile/results/asap7/vru_tile/base/1_2_yosys.v"
odb = "build/vru_tile/results/asap7/vru_tile/base/6_final.odb"
gds = "build/vru_tile/results/asap7/vru_tile/base/6_final.gds"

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
