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

# Scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"
