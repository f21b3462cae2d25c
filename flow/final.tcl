# Final database and views

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/5_route.odb 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Write one corner's views in a session of its own
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    file mkdir $build/views

    # The timing view must not count the port driver into every arc, so the drive is made ideal here.
    set_drive 0 [all_inputs]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_timing_model -corner $corner $build/views/$::env(DESIGN_TOP)_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN_TOP).lef
    }
    exit
}

# Write the database, DEF and netlist before extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# Extract and write parasitics for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef -corner $corner $build/6_final_$corner.spef
}

# Report timing on extracted parasitics
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
