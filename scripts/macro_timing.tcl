# Timing at the SRAM pins

source flow/libraries.tcl
set folder $::env(POWER_DB)
set output $::env(POWER_DIR)/macro_timing.tsv

# Read the finished database with its extracted parasitics
foreach file {6_final.odb 6_final_slow.spef 6_final_fast.spef} {
    if {![file readable $folder/$file]} {
        puts "macro timing: FAIL: $folder/$file cannot be read"
        exit 1
    }
}
puts "macro timing: read $folder"
read_stage $folder/6_final.odb 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $folder/6_final_$corner.spef
}

# Return the worst slack of the paths that a query finds, or - when none is timed
proc worst_path_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    return [format %.1f $worst]
}

# Report each macro clock pin: clock arrival, setup into the macro, setup out of it, hold into it
set handle [open $output w]
puts $handle [join {macro cell clock_pin arrival_ss_ps input_setup_ss_ps output_setup_ss_ps input_hold_ff_ps} \t]
set rows 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[lsearch -exact $macros $cell] < 0} continue
    set name [get_full_name $inst]
    set inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        } else {
            lappend inputs $pin
        }
    }
    if {![llength $clock_pins]} {
        puts "macro timing: FAIL: $name has no clock pin"
        exit 1
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        set port [get_property $pin lib_pin_name]
        set read_side [expr {$port eq "rclk" || $port eq "clk"}]
        set write_side [expr {$port eq "wclk" || $port eq "clk"}]
        set setup_in "-"
        set hold_in "-"
        set setup_out "-"
        # Inputs of a register file belong to the clock pin of their side
        set own_inputs {}
        foreach input $inputs {
            set input_name [get_property $input lib_pin_name]
            if {$port eq "clk" || ($port eq "wclk" && [string match w* $input_name]) \
                    || ($port eq "rclk" && [string match r* $input_name])} {
                lappend own_inputs $input
            }
        }
        if {[llength $own_inputs]} {
            set setup_in [worst_path_slack -to $own_inputs -path_delay max -corner slow]
            set hold_in [worst_path_slack -to $own_inputs -path_delay min -corner fast]
        }
        if {$read_side && [llength $outputs]} {
            set setup_out [worst_path_slack -from $pin -path_delay max -corner slow]
        }
        puts $handle [join [list $name $cell $port [format %.1f $arrival] $setup_in $setup_out $hold_in] \t]
        incr rows
    }
}
close $handle
if {$rows != 13} {
    puts "macro timing: FAIL: $rows macro clock pins found, 13 expected"
    exit 1
}
puts "macro timing: wrote $rows clock pins to $output"
