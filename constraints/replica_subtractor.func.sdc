# Functional mode

# Core clock, at the period of the configuration in ps: 904 for the standard and compact blocks, 813.8 for
# the speed grade. The flow takes it from the configuration's outline, the sign-off from its configuration.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "constraints: CORE_PERIOD_PS, the core clock period of the configuration, is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]

# Configuration clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held low in the functional mode, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Received samples
set_input_delay {*}$core_clock -max 360 [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$core_clock -min 0 [get_ports {rx_tdata[*] rx_tvalid}]
set_output_delay {*}$core_clock -max 405 [get_ports rx_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rx_tready]

# Replica segments and descriptors
set replica_inputs [get_ports {rep_tdata[*] rep_tuser[*] rep_tlast rep_tvalid desc_data[*] desc_valid}]
set_input_delay {*}$core_clock -max 450 $replica_inputs
set_input_delay {*}$core_clock -min 0 $replica_inputs
set_output_delay {*}$core_clock -max 405 [get_ports {rep_tready desc_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {rep_tready desc_ready}]

# Cleaned samples
set_input_delay {*}$core_clock -max 450 [get_ports out_tready]
set_input_delay {*}$core_clock -min 0 [get_ports out_tready]
set_output_delay {*}$core_clock -max 405 [get_ports {out_tdata[*] out_tlast out_tvalid}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_tdata[*] out_tlast out_tvalid}]

# Register port
set_input_delay {*}$config_clock -max 4000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config_clock -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$config_clock -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports, seven chains on the core clock and the last on the configuration clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 450 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 405 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$config_clock -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -max 405 [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core_clock -max 450 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 450 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0 [get_ports cfg_rst_n]

# Both resets are asynchronous at the pins and enter through two-flop synchronisers. Bound the path to the
# first stage by one core period so that it stays short, and drop its hold check, which has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Clock crossings
# The core and configuration clocks are asynchronous. Paths between them carry a request and acknowledge
# through synchronisers and data held stable under the handshake, so bound each by one core period to keep
# the skew between bits small, and drop the hold check, which has no meaning across unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
