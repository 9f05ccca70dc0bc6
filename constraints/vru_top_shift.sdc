# Control top, scan shift mode

# Tester clocks, both at 100 MHz with their edges together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Add the 30 ps allowed between the clk and reg_clk port edges, both ways
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup 57
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold 38
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup 57
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold 38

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

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ports of the register clock domain and its scan chain
set register_inputs [get_ports {reg_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[8]}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[8]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Every other port against the core clock
set core_inputs [delete_from_list [all_inputs -no_clocks] $register_inputs]
set core_outputs [delete_from_list [all_outputs] $register_outputs]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
