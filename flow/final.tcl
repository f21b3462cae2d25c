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

    # Give the timer the corner's parasitics before the constraints
    # An extraction in this session would reach only write_spef, and the model would then have no wires.
    read_spef $build/6_final_$corner.spef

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

    # Write the timing model and, once, the abstract
    set model $build/views/$::env(DESIGN_TOP)_$corner.lib
    write_timing_model -corner $corner $model

    # Take the clock latency out of the reset checks
    # The resets are bounded by set_max_delay -ignore_clock_latency, but the model writes them as plain setup
    # checks, which credit the latency of the first synchroniser stage, the more the slower the clock edge at
    # the pin. Give every row of their tables the row of an ideal clock edge plus that latency, so that a top
    # which keeps the bound times the same path as the flat block.
    set handle [open $model]
    set liberty [read $handle]
    close $handle
    foreach port {rst_n cfg_rst_n} {
        set path [lindex [find_timing_paths -path_delay max -from [get_ports $port]] 0]
        set latency [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
        set start [string first "pin(\"$port\")" $liberty]
        set end [expr {[string first "\n    pin(" $liberty $start] - 1}]
        set block [string range $liberty $start $end]
        if {[lsort -unique [regexp -all -inline {timing_type : \w+} $block]] ne {{timing_type : setup_rising}}} {
            error "views: $port has checks other than setup in the model"
        }
        set at 0
        while {[regexp -indices -start $at {values\(([^)]*)\)} $block -> table]} {
            set rows [regexp -all -inline {"[^"]*"} [string range $block {*}$table]]
            set ideal [lmap value [split [string trim [lindex $rows 0] \"] ,] { format %.2f [expr {$value + $latency}] }]
            set text [join [lrepeat [llength $rows] "\"[join $ideal ,]\""] ",\\\n "]
            set block [string replace $block {*}$table $text]
            set at [expr {[lindex $table 0] + [string length $text]}]
        }
        set liberty [string replace $liberty $start $end $block]
        puts [format "views: %s setup checks shifted by %.2f ps" $port $latency]
    }
    set handle [open $model w]
    puts -nonewline $handle $liberty
    close $handle
    puts "views: $model"
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN_TOP).lef
        puts "views: $build/views/$::env(DESIGN_TOP).lef"
    }
    exit
}

read_stage $build/5_3_repair.odb 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Write the database, DEF and netlist before extraction, which drops the router's patches
# Fill and taps have no logic model, so the netlist leaves them out for simulation.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/6_final.v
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
