# Clock tree

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/3_3_place.odb
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers, so they
# join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Build the trees on M5 wire values with strong LVT buffers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew 30
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the nearest leaf of the register tree that its net fed
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [$inst getSourceType] eq "TIMING"} {
                lappend below [[$inst findITerm Y] getNet]
            }
        }
        if {[llength $below]} {
            lappend pending {*}$below
        } else {
            lappend leaves $net
        }
    }
    return $leaves
}
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance inf
    foreach net [leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
}
puts "cts: [llength $macro_clocks] SRAM clock pins joined the register tree"

# Read the constraints again now that the tree is built, so that port budgets follow its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Report timing after the tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/4_cts.odb
