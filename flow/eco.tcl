# Timing ECO on the routed database

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/6_final.odb 1
free_scan_enable
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# Mend the remaining setup and hold misses
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Legalize only the new and resized cells
detailed_placement
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v
