# Clock tree

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/3_3_place.odb
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers, so they
# join the register tree once it is built. A single-port SRAM's pin hangs on its own clock gate, whose
# clock input is a sink of the register tree, and joins that gate's net again.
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
# Leaf clusters stay at 16 sinks within 20 um, which keeps the largest register clock slew near 34 ps
# at the slow corner against 45 ps with the default clusters of up to 32.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 -max_skew 30
set_propagated_clock [all_clocks]

# Find the leaf nets of the register tree below a clock net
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

# Give each SRAM a leaf buffer of its own beside the nearest leaf of the tree that its net fed
# Two clock pins of 25 fF on a leaf that already drives 30 flops took its slew to 160 ps, so the SRAM
# gets a buffer on the same parent net, which keeps its clock level with the registers.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pins_by_macro [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm root
    dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}
set index 0
set joined 0
dict for {macro entries} $pins_by_macro {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach net [leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }

    # Join the net itself where it has no tree of buffers
    if {$best eq "" || ![string match BUF* [[[$best getInst] getMaster] getName]]} {
        set net [expr {$best eq "" ? $root : [$best getNet]}]
        foreach entry $entries { [lindex $entry 0] connect $net }
        incr joined
        continue
    }

    set leaf [$best getInst]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $entries { [lindex $entry 0] connect $net }
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
puts "cts: [llength $macro_clocks] SRAM clock pins, $index macros on buffers of their own and $joined on their own clock gates"

# Read the constraints again now that the tree is built, so that port budgets follow its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $build/4_1_tree.odb

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin 0
# Hold is repaired to 12 ps, because a margin of 5 ps left only 6.6 ps at sign-off, where the
# typical-only SRAM views make every macro path an estimate.
repair_timing -hold -hold_margin 12
detailed_placement
check_placement

# Report timing after the tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/4_cts.odb
