# Erfurt-VRU lane tile: limits of the specification
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 24,000 cells per tile
cells = 48000

[limits]
# Share of the 3% static IR-drop limit inside the tile
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in functional mode: 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Frozen outline: a square tile at 58% utilization, 61.44 um a side
[[goal]]
figure = "die_area_um2"
max = 3775.0
