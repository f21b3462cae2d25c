# Scan shift mode

# Core clock
create_clock -name clk -period 5000 [get_ports clk]

# Configuration clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held high while the chains shift, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Design rules
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only typical views, so their delays get twice the derate of the cells.
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Tester budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Scan chains, seven on the core clock and the last on the configuration clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 1500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 1500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$config_clock -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[7]}]

# Functional ports on the core clock
set core_inputs [get_ports {scan_en rx_tdata[*] rx_tvalid rep_tdata[*] rep_tuser[*] rep_tlast rep_tvalid desc_data[*] desc_valid out_tready rst_n}]
set core_outputs [get_ports {rx_tready rep_tready desc_ready out_tdata[*] out_tlast out_tvalid}]
set_input_delay {*}$core_clock -max 1500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 1500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register port
set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config_clock -max 1500 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 1500 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# Both resets are asynchronous at the pins and enter through two-flop synchronisers. Bound the path to the
# first stage by one shift period, and drop its hold check, which has no meaning there.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Clock crossings
# Both clocks shift at the same rate but come from separate pins, and no chain mixes them. Bound the
# functional paths between them by one shift period, and drop their hold check, which has no meaning
# across unrelated clocks.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
