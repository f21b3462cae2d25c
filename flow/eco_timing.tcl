# ECO 2: timing of the changed registers in one mode, on a finished database folder
#
# The folder is only read. Setup at the slow corner and hold at the fast one, at the data and scan inputs of
# each register that the ECO changes, and the worst of the whole block, on the folder's extracted parasitics.

source flow/libraries.tcl
source flow/eco_changes.tcl
set folder $::env(ECO_TIMING_DB)
set mode $::env(ECO_TIMING_MODE)
read_db $folder/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_TOP).$mode.sdc
source $::platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $folder/6_final_$corner.spef
}

proc slack_text {pin kind corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $kind -corner $corner] 0]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        return "untimed"
    }
    return [format "%.1f from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

set reset_cell [get_cells -quiet "$eco_reset_register\$_*"]
if {[llength $reset_cell] != 1} {
    error "eco timing: [llength $reset_cell] cells match $eco_reset_register"
}
foreach change $eco_changes {
    set register [lindex $change 0]
    set pattern [string map {[ \\[ ] \\]} $register]
    set cell [get_cells -quiet "${pattern}\$_*"]
    if {[llength $cell] != 1} {
        error "eco timing: [llength $cell] cells match $register"
    }
    foreach pin {D SI} {
        set target [get_pins -of_objects $cell -filter "name == $pin"]
        puts "eco timing: $mode $register/$pin setup SS [slack_text $target max slow]"
        puts "eco timing: $mode $register/$pin hold FF [slack_text $target min fast]"
    }

    # The path from the core reset into the data pin, which the change shortens
    set target [get_pins -of_objects $cell -filter "name == D"]
    foreach {kind corner label} {max slow "setup SS" min fast "hold FF"} {
        set path [lindex [find_timing_paths -from $reset_cell -to $target -path_delay $kind -corner $corner] 0]
        set text [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
        puts "eco timing: $mode $register/D from the core reset $label $text"
    }
}
puts [format "eco timing: %s worst setup %.1f, worst hold %.1f" $mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
