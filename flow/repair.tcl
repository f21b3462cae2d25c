# Timing repair on the routed database

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/5_route.odb 1
free_scan_enable
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time the routed wires
# The extraction reaches the timer only through a file read for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_extracted.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_extracted.spef
}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "repair: extracted worst setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Repair only what extraction shows short, since a reroute moves wires that sign-off has already judged
# The hold margin of 5 ps covers the difference to the sign-off's own extraction seen in earlier runs.
set hold_margin 5
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
    puts "repair: nothing to repair, the routed database passes unchanged"
    write_db $build/5_3_repair.odb
    exit
}

# Take out the plain fillers only; the decaps are locked and must stay
proc decap_count {} {
    llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] DECAP*]
}
set decaps [decap_count]
remove_fillers
if {[decap_count] != $decaps} { error "repair: removing the fillers took [expr {$decaps - [decap_count]}] decaps out" }
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $build/5_3_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
puts "repair: repaired and rerouted"
write_db $build/5_3_repair.odb
