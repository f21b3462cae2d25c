# Routing

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/4_cts.odb 1
free_scan_enable

# Keep signals and clocks on M7 and below, leaving M8 and M9 to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally and stop on overflow, since detailed routing can't mend it
global_route -guide_file $build/5_1_route.guide -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair timing on global routes
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental
write_db $build/5_1_global_route.odb

# Repair antennas
repair_antennas
check_antennas

# Route in detail
detailed_route -output_drc $build/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

write_db $build/5_route.odb
