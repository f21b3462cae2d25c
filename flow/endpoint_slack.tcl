# Endpoint slack of a stage

source flow/stage_timing.tcl
set limit $::env(ENDPOINT_SLACK_MAX)
set output $::env(ENDPOINT_OUTPUT)
report_worst_slack -max -digits 1
report_tns -digits 1

# Write the worst path to each endpoint below the limit, with its start and the cells at both ends
proc path_name {path_end property} {
    if {[catch {set object [get_property $path_end $property]}] || $object eq ""} { return none }
    return [get_full_name $object]
}
proc pin_cell {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} { return port }
    if {[catch {get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name} name]} { return unknown }
    return $name
}
set handle [open $output w]
puts $handle "slack_ps\tendpoint\tendpoint_cell\tstartpoint\tstartpoint_cell\tgroup"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    puts $handle [format "%.1f\t%s\t%s\t%s\t%s\t%s" [get_property $path_end slack] [get_full_name $end] [pin_cell $end] \
        [get_full_name $start] [pin_cell $start] [path_name $path_end endpoint_clock]]
    incr count
}
close $handle
puts "endpoint slack: $count endpoints of $stage below $limit ps in $output"

# Write the worst read and write path of each SRAM, and the enable of the clock gate that drives its clock
proc worst_slack {args} {
    set path_end [lindex [find_timing_paths -path_delay max {*}$args] 0]
    if {$path_end eq ""} { return none }
    return [format %.1f [get_property $path_end slack]]
}
set handle [open [file rootname $output].macros.tsv w]
puts $handle "macro\tmaster\tread_ps\twrite_ps\tclock_gate_ps"
foreach block_inst [[ord::get_db_block] getInsts] {
    if {![[$block_inst getMaster] isBlock]} continue
    set inst [get_cells [$block_inst getName]]
    set name [get_full_name $inst]
    set gate_slack none
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
            set gate [get_cells -of_objects $driver]
            if {[string match ICG* [get_property [get_lib_cells -of_objects $gate] name]]} {
                set gate_slack [worst_slack -to [get_pins -of_objects $gate -filter "name == ENA"]]
            }
        }
    }
    puts $handle [format "%s\t%s\t%s\t%s\t%s" $name [get_property [get_lib_cells -of_objects $inst] name] \
        [worst_slack -from $inst] [worst_slack -to $inst] $gate_slack]
}
close $handle
