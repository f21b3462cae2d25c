# Retire ECO on the routed database

source flow/libraries.tcl
set release $::env(FLOW_DIR)
set build $::env(ECO_DIR)
file mkdir $build
read_stage $release/6_final.odb 1
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_common.tcl
set start_insts [$block getInsts]
puts "eco: [llength $start_insts] instances in the released database"

# Index the registers by their RTL names
set registers {}
foreach inst $start_insts {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set registers $register $inst
    }
}

# Return the net on a register's inverted output
proc register_output {register} {
    if {![dict exists $::registers $register]} {
        error "eco: no register $register in the database"
    }
    return [[[dict get $::registers $register] findITerm QN] getNet]
}

# Return the nets that a cell's inputs see
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Return the outputs of the cells of a kind that read all the given nets
proc gates_reading {kind nets} {
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match $kind [[$inst getMaster] getName]]} continue
        set inputs [input_nets $inst]
        if {[llength [lmap net $nets { expr {$net in $inputs ? 1 : [continue]} }]] == [llength $nets]} {
            lappend found [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
        }
    }
    return [lsort -unique $found]
}

# Find the pass's register and the two gates that read it
# The hold mux drives the register's data pin, and the retire gate ANDs the pause with the inverted register.
set pass_register [dict get $registers intake.pass_last]
set pass_output [register_output intake.pass_last]
set hold_mux [[[$pass_register findITerm D] getNet] getFirstOutput]
set hold_mux [$hold_mux getInst]
set retire_gate {}
foreach iterm [$pass_output getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pass_register || $inst eq $hold_mux || [$iterm getMTerm] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    lappend retire_gate $inst
}
if {[llength $retire_gate] != 1 || ![string match AND2* [[$retire_gate getMaster] getName]]} {
    error "eco: expected one AND2 retire gate on the pass register, found [lmap inst $retire_gate { $inst getName }]"
}
puts "eco: pass register [$pass_register getName], hold mux [$hold_mux getName], retire gate [$retire_gate getName]"

# Find each entry's close term
# Synthesis builds !close_retire_mask[i] as one OA33 gate that ORs the entry's valid and waiting bits of
# both block records with the close of that record.
set entries 14
set valid_outputs {}
set close_outputs {}
for {set entry 0} {$entry < $entries} {incr entry} {
    set valid [register_output "replicas.entry_valid\[$entry\]"]
    set waiting_even [register_output "tracker.record_waiting\[$entry\]"]
    set waiting_odd [register_output "tracker.record_waiting\[[expr {16 + $entry}]\]"]
    set even_terms [gates_reading OR2* [list $valid $waiting_even]]
    set odd_terms [gates_reading OR2* [list $valid $waiting_odd]]
    set close_terms {}
    foreach even $even_terms {
        foreach odd $odd_terms {
            lappend close_terms {*}[gates_reading OA33* [list $even $odd]]
        }
    }
    if {[llength $close_terms] != 1} {
        error "eco: entry $entry has [llength $close_terms] close terms"
    }
    lappend valid_outputs $valid
    lappend close_outputs [lindex $close_terms 0]
}
puts "eco: close terms [lmap net $close_outputs { $net getName }]"

# Keep the global routes of what the edit leaves alone
global_route -start_incremental

# Select one of sixteen inputs by the pass's entry
# A pair of equal constant ones needs no cell, and a constant one against a net is an OR with the select.
# The last level inverts when asked to.
proc build_select {name inputs selects inverted_selects invert} {
    set level 0
    while {[llength $inputs] > 1} {
        set next {}
        set select [lindex $selects $level]
        set inverted_select [lindex $inverted_selects $level]
        set last [expr {[llength $inputs] == 2}]
        foreach {even odd} $inputs {
            set index [llength $next]
            if {$even eq "one" && $odd eq "one"} {
                lappend next one
            } elseif {$odd eq "one"} {
                set net [add_net ${name}_${level}_$index]
                add_cell ${name}_${level}_$index OR2x2_ASAP7_75t_R [list A $even B $select Y $net]
                lappend next $net
            } else {
                set net [add_net ${name}_${level}_$index]
                set master [expr {$last && $invert ? "AOI22x1_ASAP7_75t_R" : "AO22x1_ASAP7_75t_R"}]
                add_cell ${name}_${level}_$index $master [list A1 $odd A2 $select B1 $even B2 $inverted_select Y $net]
                lappend next $net
            }
        }
        set inputs $next
        incr level
    }
    return [lindex $inputs 0]
}

# Invert the pass's entry number
set selects {}
set inverted_selects {}
for {set bit 0} {$bit < 4} {incr bit} {
    set inverted [register_output "intake.pass_entry\[$bit\]"]
    set net [add_net eco_pass_entry_$bit]
    add_cell eco_pass_entry_$bit INVx3_ASAP7_75t_R [list A $inverted Y $net]
    lappend selects $net
    lappend inverted_selects $inverted
}

# Select the pass's entry valid bit
# Entries 14 and 15 don't exist, so their valid bits read 0.
set valid_pass [build_select eco_valid_select [concat $valid_outputs {one one}] $selects $inverted_selects 1]

# Release the pass once its entry is free, and retire only an entry that holds the packet
set held [add_net eco_pass_held]
add_cell eco_pass_held AND2x2_ASAP7_75t_R [list A $pass_output B $valid_pass Y $held]
foreach inst [list $hold_mux $retire_gate] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $pass_output} {
            $iterm disconnect
            $iterm connect $held
        }
    }
}

# Copy the retire gate for the count
# The retire gate drives the table and the count as before. The new terms of the count take a copy of it,
# so that the pause's path into the adder gains no stage.
set pause [lindex [lmap net [input_nets $retire_gate] { expr {$net eq $held ? [continue] : $net} }] 0]
set retire_copy [add_net eco_retire_copy]
add_cell eco_retire_copy AND2x4_ASAP7_75t_SL [list A $pause B $held Y $retire_copy]

# Decode the pass's entry in two halves
set low_decodes {}
set high_decodes {}
for {set value 0} {$value < 4} {incr value} {
    set literals {}
    foreach bit {0 1 2 3} {
        set level [expr {($value >> ($bit % 2)) & 1}]
        lappend literals [lindex [expr {$level ? $selects : $inverted_selects}] $bit]
    }
    set low [add_net eco_entry_low_$value]
    add_cell eco_entry_low_$value AND2x2_ASAP7_75t_R [list A [lindex $literals 1] B [lindex $literals 0] Y $low]
    lappend low_decodes $low
    set high [add_net eco_entry_high_$value]
    add_cell eco_entry_high_$value AND2x2_ASAP7_75t_R [list A [lindex $literals 3] B [lindex $literals 2] Y $high]
    lappend high_decodes $high
}

# Leave out of the close count the entry that the pause retires in the same cycle
# Only the adder's input is changed, because the table frees the entry once either way.
for {set entry 0} {$entry < $entries} {incr entry} {
    set close [lindex $close_outputs $entry]
    set adders [lmap iterm [$close getITerms] { expr {[string match FA* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
    if {[llength $adders] != 1} {
        error "eco: entry $entry has [llength $adders] adder inputs on its close term"
    }
    set counted [add_net eco_close_counted_$entry]
    add_cell eco_close_counted_$entry AO31x2_ASAP7_75t_SL [list A1 $retire_copy \
        A2 [lindex $low_decodes [expr {$entry % 4}]] A3 [lindex $high_decodes [expr {$entry / 4}]] B $close Y $counted]
    set adder [lindex $adders 0]
    $adder disconnect
    $adder connect $counted
}
puts "eco: [llength $new_insts] cells added for the change"

# Place and route the change
place_near_neighbours $new_insts
legalize_new_cells $new_insts
set touched [clear_touched_wires $new_insts [concat [list $pass_output] $close_outputs]]
global_route -end_incremental
detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/7_1_edit.odb

# Extract the edited layout for the repair
# Extraction drops the router's patches, so the repair starts again from the database written above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/7_1_edit_$corner.spef
    read_spef -corner $corner $build/7_1_edit_$corner.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins eco_retire_copy/Y] -digits 1
