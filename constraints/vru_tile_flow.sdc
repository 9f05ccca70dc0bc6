# Lane tile, flow constraints

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Leave scan_en free, so that the flow times the scan path into every
# flip-flop and repairs its hold as well as the functional paths.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Keep every net, adder flip-flop outputs included, at 24 sinks or fewer
set_max_fanout 24 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane beat from the element port registers beside the north pins
set beat_inputs [get_ports {lane_data[*] lane_active}]
set_input_delay {*}$outside -max 150 $beat_inputs
set_input_delay {*}$outside -min -20 $beat_inputs

# Beat valid and last, broadcast across the die
set broadcast_inputs [get_ports {lane_valid lane_last}]
set_input_delay {*}$outside -max 500 $broadcast_inputs
set_input_delay {*}$outside -min -20 $broadcast_inputs

# Node operands from the hop register beside the south pins
set node_inputs [get_ports {node_valid node_a[*] node_b[*] node_flags[*]}]
set_input_delay {*}$outside -max 140 $node_inputs
set_input_delay {*}$outside -min -20 $node_inputs

# Reset from the reset register beside the tile
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min -20 [get_ports rst_n]

# Scan enable, broadcast across the die, and scan inputs
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# Lane and node sums to hop registers up to three tile columns away
set sum_outputs [get_ports {lane_sum_valid lane_sum[*] lane_sum_flags[*] node_sum_valid node_sum[*] node_sum_flags[*]}]
set_output_delay {*}$outside -max 450 $sum_outputs
set_output_delay {*}$outside -min -50 $sum_outputs

# Scan outputs to the next tile's scan inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Time scan_en's setup over eleven core cycles and keep its hold check at the
# launch edge. The flow leaves scan_en free for hold repair, but in sign-off it
# is held at 0 in func and its clocks run at 10 ns in shift, so no path from it
# is ever timed at 889 ps.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
