# ECO 2: the speed grade's timeout and pause limit reset values, rewired through spare cells
#
# Metal-only: no cell is added, removed, moved or resized. The stage finds the five registers, the reset gates
# that synthesis built into their data cones and the chosen spares by query, rewires them, routes the changed
# nets again and writes the final database of the ECO.

source flow/libraries.tcl
source flow/eco_changes.tcl
set release $::env(FLOW_DIR)
set build $::env(ECO_DIR)
file mkdir $build
read_stage $release/6_final.odb 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
puts "eco: $start_cells cells in the released database"

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}
proc register_inst {register} {
    if {![dict exists $::registers $register]} {
        error "eco: no register $register in the database"
    }
    return [dict get $::registers $register]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc net_driver {net} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} {
        error "eco: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc sequential {inst} {
    return [regexp {^(SDF|DFF|ICG)} [master_of $inst]]
}

# Reset nets
# Every net that inverters and buffers put after the synchroniser's inverted output carries the core reset,
# high (1) or low (0) while the core is in reset.
set reset_levels [dict create [[[register_inst $eco_reset_register] findITerm QN] getNet] 1]
set queue [dict keys $reset_levels]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch -glob [master_of $inst] {
            INV* { set level [expr {1 - [dict get $reset_levels $net]}] }
            BUF* - HB* { set level [dict get $reset_levels $net] }
            default { continue }
        }
        foreach out [$inst getITerms] {
            set next [$out getNet]
            if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $reset_levels $next]} continue
            dict set reset_levels $next $level
            lappend queue $next
        }
    }
}
puts "eco: [dict size $reset_levels] nets carry the core reset"

# Reset gates of each register
# Walk the data cone back four cells, to the registers that feed it, and list the gates with a reset input.
proc reset_gates {register} {
    set found {}
    set frontier [list [[[register_inst $register] findITerm D] getNet]]
    for {set depth 1} {$depth <= 4} {incr depth} {
        set next {}
        foreach net $frontier {
            set inst [[net_driver $net] getInst]
            if {[sequential $inst]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set input [$iterm getNet]
                if {[dict exists $::reset_levels $input]} {
                    lappend found [list $inst [[$iterm getMTerm] getName] $input [dict get $::reset_levels $input]]
                } else {
                    lappend next $input
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return $found
}

set high_resets {}
foreach change $eco_changes {
    set register [lindex $change 0]
    set gates [reset_gates $register]
    if {![llength $gates]} {
        error "eco: no reset gate in the data cone of $register"
    }
    foreach gate $gates {
        lassign $gate inst pin net level
        puts [format "eco: %s reset gate %s (%s) pin %s on %s, %s in reset" $register [$inst getName] [master_of $inst] \
            $pin [$net getName] [expr {$level ? "high" : "low"}]]
        if {$level} {
            lappend high_resets $net
        }
    }
}
set high_resets [lsort -unique $high_resets]
if {[llength $high_resets] != 1} {
    error "eco: the reset gates read [llength $high_resets] nets that are high in reset, one expected"
}
set reset [lindex $high_resets 0]
puts "eco: the spares take the reset from [$reset getName], [llength [$reset getITerms]] pins before the change"

# Take a spare: it must drive nothing and have every input on one of its cluster's tie nets
set touched {}
set used {}
set freed_ties {}
proc take_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare $name"
    }
    regexp {^spare_c(\d+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco: spare $name already drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c${cluster}_low_* [$net getName]])} {
            error "eco: input [[$iterm getMTerm] getName] of spare $name is not on a tie net of its cluster"
        }
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        lappend ::touched $tie
        lappend ::freed_ties $tie
    }
    lappend ::used $inst
    return $inst
}

proc wire {inst pins net} {
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [master_of $inst] has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::touched $net
}

proc spare_distance {inst register} {
    set a [$inst getBBox]
    set b [[register_inst $register] getBBox]
    return [expr {(abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2) + \
        abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)) / 1000.0}]
}

# Rewire each register bit
global_route -start_incremental
foreach change $eco_changes {
    lassign $change register kind spares
    set stem [string map {registers. {} [ _ ] {}} $register]
    set d_net [[[register_inst $register] findITerm D] getNet]
    set driver [net_driver $d_net]
    set old_gate [$driver getInst]
    set taken [lmap name $spares { take_spare $name }]
    lappend touched $d_net
    if {$kind eq "set"} {
        # The released data goes on a net of its own into the spares, which OR in the reset
        set data [odb::dbNet_create $block eco2_${stem}_data]
        $driver disconnect
        $driver connect $data
        lappend touched $data
        if {[llength $taken] == 1} {
            wire [lindex $taken 0] {A1 A2} $data
            wire [lindex $taken 0] {B1 B2} $reset
            wire [lindex $taken 0] Y $d_net
        } else {
            lassign $taken nor inverter
            set inverted [odb::dbNet_create $block eco2_${stem}_data_n]
            wire $nor A $data
            wire $nor B $reset
            wire $nor Y $inverted
            wire $inverter A $inverted
            wire $inverter Y $d_net
        }
    } else {
        # The NOR2 takes the inverter's input with the reset and drives the data pin in its place
        if {![string match INV* [master_of $old_gate]]} {
            error "eco: $register is driven by [master_of $old_gate], an inverter expected"
        }
        set data [[$old_gate findITerm A] getNet]
        $driver disconnect
        wire [lindex $taken 0] A $data
        wire [lindex $taken 0] B $reset
        wire [lindex $taken 0] Y $d_net

        # The released inverter becomes a spare of the NOR2's cluster: input tied low, output open
        regexp {^spare_c(\d+)_} [[lindex $taken 0] getName] -> cluster
        set tie [$block findNet spare_c${cluster}_low_0]
        set input [$old_gate findITerm A]
        $input disconnect
        $input connect $tie
        $old_gate setDoNotTouch 1
        lappend touched $tie
        puts "eco: $register released inverter [$old_gate getName] tied low on [$tie getName], output open"
    }
    foreach inst $taken {
        puts [format "eco: %s %s reset, %s (%s) at %.1f um, released gate %s (%s)" $register $kind [$inst getName] \
            [master_of $inst] [spare_distance $inst $register] [$old_gate getName] [master_of $old_gate]]
    }
}

# No spare input may float, and the spares and their ties stay out of reach of later repair
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
            error "eco: pin [[$iterm getMTerm] getName] of [$inst getName] is left open"
        }
    }
    $inst setDoNotTouch 1
}
foreach tie [lsort -unique $freed_ties] {
    $tie setDoNotTouch 1
    puts "eco: tie net [$tie getName] holds [expr {[llength [$tie getITerms]] - 1}] inputs"
}
set floating 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            incr floating
        }
    }
}
if {$floating} {
    error "eco: $floating spare inputs float"
}
if {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
puts "eco: [llength $used] spares used, no spare input open, reset net fanout [expr {[llength [$reset getITerms]] - 1}]"

# Route the changed nets again
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets to route again: [join [lmap net $touched { $net getName }] {, }]"
global_route -end_incremental
detailed_route -output_drc $build/7_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $build/7_eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco: $violations violations after detailed routing"
check_placement

# Write the database, DEF and netlist before extraction, which drops the router's patches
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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
