# Final database and views

source flow/libraries.tcl
set build $::env(FLOW_DIR)

# Write one corner's views in a session of its own
# Both corners loaded at once mix their delays in the timing view. The SDC is read without its
# set_driving_cell lines, because the model would count the port driver into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    file mkdir $build/views
    read_db $build/6_final.odb

    # Copy the constraints without the port drivers
    set source [open $::env(FUNC_SDC)]
    set lines [lsearch -all -inline -not -glob [split [read $source] \n] {set_driving_cell *}]
    close $source
    set view_sdc $build/views/$::env(DESIGN_TOP)_$corner.sdc
    set target [open $view_sdc w]
    puts $target [join $lines \n]
    close $target

    set ::clock_tree_built 1
    read_sdc $view_sdc
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Extract, then write the timing model and, once, the abstract
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_timing_model -corner $corner $build/views/$::env(DESIGN_TOP)_$corner.lib
    puts "views: $build/views/$::env(DESIGN_TOP)_$corner.lib"
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN_TOP).lef
        puts "views: $build/views/$::env(DESIGN_TOP).lef"
    }
    exit
}

read_stage $build/5_route.odb 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Write the database, DEF and netlist before extraction, which drops the router's patches
# Fill and taps have no logic model, so the netlist leaves them out for simulation.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
write_sdc $build/6_final.sdc

# Extract and write parasitics for each corner
# The kit has one set of extraction rules, so both files hold the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/6_final_$corner.spef
    read_spef -corner $corner $build/6_final_$corner.spef
}

# Report timing on extracted parasitics
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
