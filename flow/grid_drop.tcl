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
set supply [open $::env(SUPPLY)]
set text [read $supply]
close $supply
foreach {net volts} {VDD 0.63 VSS 0.0} {
    set sources $folder/drop_${net}_sources.txt
    set handle [open $sources w]
    set points 0
    foreach line [split $text \n] {
        if {![regexp "^sources\\.$net = (.*)\$" $line match body]} continue
        foreach {point x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body] {
            puts $handle "$x, $y, 2.0, $volts"
            incr points
        }
    }
    close $handle
    if {$points == 0} { error "grid drop: no $net sources in $::env(SUPPLY)" }
    puts "grid drop: $net fed at $points points"
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $folder/drop_${net}.csv
}
