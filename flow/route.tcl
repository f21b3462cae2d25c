# Routing

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/4_cts.odb 1
free_scan_enable

# Keep signals and clocks on M7 and below, leaving M8 and M9 to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep M5 off the SRAM pin columns
# A via dropped straight onto a 24 nm M4 pin needs a min-area patch, and the router grows it into the
# macro's supply straps, which share the pin rows. An 80 nm strip of M5 blockage over each pin edge makes
# every pin leave westward (or eastward when mirrored) on M4 before it climbs.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set pin_edge [$box xMax]
        odb::dbObstruction_create $block $m5 [expr {$pin_edge - 60}] [$box yMin] [expr {$pin_edge + 20}] [$box yMax]
    } else {
        set pin_edge [$box xMin]
        odb::dbObstruction_create $block $m5 [expr {$pin_edge - 20}] [$box yMin] [expr {$pin_edge + 60}] [$box yMax]
    }
}

# Route globally and stop on overflow, since detailed routing can't mend it
global_route -guide_file $build/5_1_route.guide -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Choose the port budgets' reference register again, on global-route estimates
# The constraints pick the register nearest the mean clock arrival when they are read. Picked from the
# tree's own estimates, it made two scan inputs look 2.7 ps better in hold repair than at sign-off.
read_sdc $::env(FUNC_SDC)
free_scan_enable

# Pad the hold of the core clock's inputs by 5 ps in repair only
# The sign-off picks its reference register on extracted parasitics, and may pick another one, which
# left a scan input 4 ps short of the repair margin. The budgets themselves stay as the constraints give them.
set_input_delay {*}[at_mean_arrival clk] -min -5 [get_ports {rx_tdata[*] rx_tvalid rep_tdata[*] rep_tuser[*] rep_tlast rep_tvalid desc_data[*] desc_valid out_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair timing on global routes
repair_timing -setup -setup_margin 0

# Repair slew again, with a margin
# Setup repair buffers long nets on global routes, and one scan enable branch came out 4 ps over the 320 ps
# limit once extracted, so the design rules are mended again with 10% to spare before hold repair.
repair_design -slew_margin 10 -cap_margin 10
# Hold is repaired to 14 ps, because the typical-only SRAM views make every macro path an estimate,
# and extraction reads the shortest port paths about 3 ps worse than global-route estimates.
repair_timing -hold -hold_margin 14
detailed_placement
global_route -start_incremental
global_route -end_incremental
write_db $build/5_1_global_route.odb

# Repair antennas
repair_antennas
check_antennas

# Add the decoupling cells, which have no signal pins, into the gaps of the rows
source flow/decap.tcl
check_placement
write_db $build/5_1_decap.odb

# Route in detail
detailed_route -output_drc $build/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $build/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "route: $violations violations after detailed routing"

# Fill the rest of the rows with plain fillers of each threshold
# Decaps go in before detailed routing, because cells added after it can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $build/5_route.odb
