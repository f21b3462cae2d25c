# ECO steps on a routed database

set new_insts {}

# Add a cell of the kit and connect its pins by name
proc add_cell {name master pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_insts $inst
    return $inst
}

# Add a net named after the ECO
proc add_net {name} {
    return [odb::dbNet_create $::block ${name}_net]
}

# Put each new cell at the middle of the cells that it connects to
proc place_near_neighbours {insts} {
    foreach inst $insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Legalize new cells in the gaps next to their place
# Fillers in a small window round each new cell are taken out and every released cell is locked. Afterwards
# the fillers that no new cell covers go back under their own names, so only the covered ones count as removed.
proc legalize_new_cells {insts} {
    set window_x 3000
    set window_y 600
    set rows {}
    foreach inst [$::block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            dict lappend rows [lindex [$inst getLocation] 1] $inst
        }
    }
    set removed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict for {row fillers} $rows {
            if {abs($row - $y) > $window_y} continue
            set kept {}
            foreach filler $fillers {
                if {abs([lindex [$filler getLocation] 0] - $x) > $window_x} {
                    lappend kept $filler
                    continue
                }
                lappend removed [list [$filler getName] [[$filler getMaster] getName] {*}[$filler getLocation] [$filler getOrient]]
                odb::dbInst_destroy $filler
            }
            dict set rows $row $kept
        }
    }

    # Lock the released cells while the new ones find their sites
    set statuses {}
    foreach inst [$::block getInsts] {
        if {$inst in $insts} continue
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }

    # Put back the fillers that no new cell covers, then fill what is left
    set boxes [lmap inst $insts { $inst getBBox }]
    set restored 0
    foreach filler $removed {
        lassign $filler name master x y orient
        set cell [[ord::get_db] findMaster $master]
        set right [expr {$x + [$cell getWidth]}]
        set top [expr {$y + [$cell getHeight]}]
        set covered 0
        foreach box $boxes {
            if {$x < [$box xMax] && $right > [$box xMin] && $y < [$box yMax] && $top > [$box yMin]} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set inst [odb::dbInst_create $::block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    puts "eco: [llength $insts] cells legalized, [expr {[llength $removed] - $restored}] fillers removed"
}

# Take the wires off every net whose pins changed
proc clear_touched_wires {insts extra_nets} {
    set nets $extra_nets
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $nets] nets to route again"
    return $nets
}

