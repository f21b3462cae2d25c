# Static drop of a stage's grid

# Read the stage at the slow corner with its activity
# The cells draw the power of the workload's full-load window, and the SRAMs their Liberty power only,
# so the figure reads lower than the sign-off's, which adds 3 mW for each SRAM. Compare outlines with it.
set ::env(VIEW_CORNER) slow
source flow/libraries.tcl
set folder $::env(DROP_DB)
read_stage $folder/6_final.odb 1
set_propagated_clock [all_clocks]
read_spef -corner slow $folder/6_final_slow.spef
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach saif [list $folder/power/full.saif $folder/power/net_pins.saif] {
    if {![file exists $saif]} { error "grid drop: $saif is missing, run make power-analysis on $folder first" }
    read_saif -scope replica_subtractor_tb/dut $saif
}
report_power -corner slow

# Feed each net at its bump points on the M9 straps
foreach {net volts} {VDD 0.63 VSS 0.0} {
    write_supply_sources $net $volts $folder/drop_${net}_sources.txt
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -corner slow -vsrc $folder/drop_${net}_sources.txt -voltage_file $folder/drop_${net}.csv
}
