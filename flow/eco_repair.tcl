# Timing repair of the ECO on extracted parasitics

source flow/libraries.tcl
set build $::env(ECO_DIR)
read_stage $build/7_1_edit.odb 1
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_common.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/7_1_edit_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Speed up the paths that the change made late
# The released cells on them take the same cell in the fastest threshold voltage, which has the same outline
# and pins, so none moves and no wire changes. Registers keep their cells.
set setup_target 21.0
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -through [get_pins eco_*/*] -slack_max $setup_target \
        -group_path_count 200 -endpoint_path_count 10]
    if {![llength $paths]} break
    set count [llength $swapped]
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set master [get_property $cell ref_name]
            if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]} continue
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            replace_cell $cell ${base}_ASAP7_75t_SL
            lappend swapped [get_full_name $cell]
        }
    }
    puts [format "eco: round %d, worst slack %.1f, %d cells faster" $round [get_property [lindex $paths 0] slack] \
        [expr {[llength $swapped] - $count}]]
    if {[llength $swapped] == $count} break
}
puts "eco: [llength [lsort -unique $swapped]] cells moved to the fastest threshold voltage"

# Repair slew and capacitance on the extracted wires
# Every released cell is held as it is, so only the new cells and buffers on their nets may change.
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Keep the global routes of what the padding leaves alone
global_route -start_incremental

# Pad the shift paths that hold misses by a small margin
# Each gets a buffer at its scan input, placed at the register. The margin covers the difference between
# this extraction and the sign-off one.
set hold_target 13.0
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] { expr {$value / 1000.0} }]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name eco_hold_$padded -net_name eco_hold_${padded}_net
    puts [format "eco: %s padded from %.1f ps" [get_full_name $pin] [get_property $path slack]]
    incr padded
}

# Legalize and route the padding
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
if {[llength $added]} {
    legalize_new_cells $added
    clear_touched_wires $added {}
}
global_route -end_incremental
detailed_route -output_drc $build/7_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $build/7_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco: $violations violations after detailed routing"
global_connect
check_placement

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
write_sdc $build/6_final.sdc

# Extract and write parasitics for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/6_final_$corner.spef
    read_spef -corner $corner $build/6_final_$corner.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area
