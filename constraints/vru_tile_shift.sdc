# Lane tile, scan shift mode

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, because every flip-flop takes its scan input and every
# clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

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

# Every input and output against the tester, with the same earliest
# times as in func
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min -50 [all_outputs]

# Scan links between tiles pass a lockup latch of the top, open from the
# falling edge, so a scan input arrives after half the period and a scan
# output is taken before it
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
