# Erfurt-VRU control top: limits of the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 12,000 cells
cells = 24000

[limits]
# Share of the 3% static IR-drop limit above the tiles
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock in functional mode: 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Register clock: core clock divided by two
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Elements from the register file alongside
[[timing.port]]
name = ["elem_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Commands from the issue logic across the core
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

# Results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AXI4-Lite and its interrupt, on the register clock
[[timing.port]]
name = ["s_axi_*", "irq", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Core reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]

# Scan shift: every port against the 10 ns tester clock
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

# Issue rate and latency, from the workload run of the top bench
[[goal]]
figure = "bench_issue_cycles"
max = 24

[[goal]]
figure = "bench_latency_cycles"
max = 40

# Frozen outline: two equal rows of eight tiles, channels of at most 10 um,
# 561.168 x 153.6 um
[[goal]]
figure = "die_area_um2"
max = 86196.0
