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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair timing on global routes
repair_timing -setup -setup_margin 0
# Hold is repaired to 12 ps, because a margin of 5 ps left only 6.6 ps at sign-off, where the
# typical-only SRAM views make every macro path an estimate.
repair_timing -hold -hold_margin 12
detailed_placement
global_route -start_incremental
global_route -end_incremental
write_db $build/5_1_global_route.odb

# Repair antennas
repair_antennas
check_antennas

# Route in detail
detailed_route -output_drc $build/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $build/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "route: $violations violations after detailed routing"

# Fill the rows with plain fillers of each threshold
# Decaps are left out here because cells added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $build/5_route.odb
