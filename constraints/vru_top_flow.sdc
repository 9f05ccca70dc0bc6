# Control top, flow constraints

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock, divided by two outside the unit
create_generated_clock -name reg_clk -divide_by 2 -source [get_ports clk] [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Add the 30 ps allowed between the clk and reg_clk port edges, both ways
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup 57
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold 38
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup 57
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold 38

# Leave scan_en free, so that the flow times the scan path into every
# flip-flop and repairs its hold as well as the functional paths.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold every pin 30 ps inside the kit's slew limit of 320 ps, the tile pins
# too, whose view has none, so that repair buffers the scan links between
# the tiles. Routed nets came out up to 9 ps slower than the flow's estimate
# of them (signoff-top-1).
set_max_transition 290 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Elements
set element_inputs [get_ports {elem_valid elem_data[*] elem_mask[*]}]
set_input_delay {*}$core -max 356 $element_inputs
set_input_delay {*}$core -min 0 $element_inputs
set_output_delay {*}$core -max 356 [get_ports elem_ready]
set_output_delay {*}$core -min 0 [get_ports elem_ready]

# Commands
set command_inputs [get_ports {cmd_valid cmd_length[*] cmd_scalar[*] cmd_tag[*]}]
set_input_delay {*}$core -max 489 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 489 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# Results
set result_outputs [get_ports {res_valid res_value[*] res_tag[*] res_flags[*]}]
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Core reset
set_input_delay {*}$core -max 445 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite, its reset and the interrupt
set register_inputs [get_ports {reg_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$register -max 890 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 890 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports: chains 0 to 7 on clk, chain 8 on reg_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 445 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 890 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 890 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# Time scan_en's setup over eleven cycles of the capturing clock and keep its
# hold check at the launch edge. The flow leaves scan_en free for hold repair,
# but in sign-off it is held at 0 in func and its clocks run at 10 ns in shift,
# so no path from it is ever timed at 889 ps. The hold shift counts capture
# cycles too, or the reg_clk flops would get a check 8.9 ns after launch.
set_multicycle_path -setup -end 11 -from [get_ports scan_en]
set_multicycle_path -hold -end 10 -from [get_ports scan_en]
