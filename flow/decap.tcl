# Decoupling cells

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set outline [exec python3 scripts/outline.py tcl $::env(OUTLINE)]
set decap [dict get $outline decap]
set capacitance [dict get $decap capacitance]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Tell whether a cell drives a net of the clock tree: a clock gate or a buffer on a clock net
# Spare clock gates are on no clock and are left out.
proc is_clock_driver {inst} {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} { return 0 }
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Index the rows and the cells on them
array set row_spans {}
array set occupied {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    lappend row_spans($index) [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied([expr {($y - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![dict exists $capacitance [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Keep the decaps out of the macros' halos, which hold the hold buffers of later repairs
set halos {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied([expr {($y - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
    }
}
set row_area [expr {-$tap_area}]
foreach index [array names row_spans] {
    foreach span $row_spans($index) {
        set row_area [expr {$row_area + double([lindex $span 1] - [lindex $span 0]) * $row_height / $units / $units}]
    }
    if {[info exists occupied($index)]} { set occupied($index) [lsort -integer -index 0 $occupied($index)] }
}

# Put a decap in the free gap nearest a point, within the reach, and return it
proc place_decap {master_name x y reach name} {
    global block core row_height site_width row_spans occupied
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set center_row [expr {int(floor(double($y - [$core yMin]) / $row_height))}]
    set best ""
    set best_distance [expr {$reach + 1}]
    for {set index [expr {$center_row - 3}]} {$index <= $center_row + 3} {incr index} {
        if {![info exists row_spans($index)]} continue
        set row_y [expr {[$core yMin] + $index * $row_height}]
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > $reach} continue
        set cells {}
        if {[info exists occupied($index)]} { set cells $occupied($index) }
        foreach span $row_spans($index) {
            lassign $span span_min span_max span_y orient
            set gap_start $span_min
            foreach cell [concat $cells [list [list $span_max $span_max]]] {
                lassign $cell cell_min cell_max
                if {$cell_max <= $gap_start} continue
                set gap_end [expr {min($cell_min, $span_max)}]
                if {$gap_end - $gap_start >= $width} {
                    set want [expr {min(max($x - $width / 2, $gap_start), $gap_end - $width)}]
                    set site_x [expr {$span_min + int(round(double($want - $span_min) / $site_width)) * $site_width}]
                    if {$site_x < $gap_start} { incr site_x $site_width }
                    if {$site_x + $width > $gap_end} { incr site_x -$site_width }
                    if {$site_x >= $gap_start} {
                        set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $index $site_x $row_y $orient]
                        }
                    }
                }
                set gap_start [expr {max($gap_start, $cell_max)}]
                if {$gap_start >= $span_max} break
            }
        }
    }
    if {$best eq ""} { return "" }
    lassign $best index site_x row_y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    lappend occupied($index) [list $site_x [expr {$site_x + $width}]]
    set occupied($index) [lsort -integer -index 0 $occupied($index)]
    return $inst
}

# Put decaps beside each SRAM clock pin
set reach [expr {round([dict get $decap reach] * $units)}]
set placed_ff 0.0
set placed_area 0.0
set counts [dict create sram 0 driver 0 map 0]
set missed 0
set number 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        for {set n 0} {$n < [dict get $decap sram_count]} {incr n} {
            set cell [place_decap [dict get $decap sram_cell] $x $y [expr {3 * $reach}] decap_sram_$number]
            incr number
            if {$cell eq ""} { incr missed; continue }
            dict incr counts sram
            set placed_ff [expr {$placed_ff + [dict get $capacitance [dict get $decap sram_cell]]}]
        }
    }
}

# Put a decap beside each clock buffer and clock gate of the tree
set number 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_clock_driver $inst]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + $row_height / 2}]
    set cell [place_decap [dict get $decap driver_cell] $x $y $reach decap_clock_$number]
    incr number
    if {$cell eq ""} { incr missed; continue }
    dict incr counts driver
    set placed_ff [expr {$placed_ff + [dict get $capacitance [dict get $decap driver_cell]]}]
}
puts [format "decap: %d beside SRAM clock pins and %d beside clock drivers, %.0f fF, %d with no gap in reach" \
    [dict get $counts sram] [dict get $counts driver] $placed_ff $missed]

# Fill the rest of the budget where the placed grid drops most
# The tool takes any cell of the decaps' class as a filler and stops, so the decaps above are taken out
# while it runs, and their sites are held by placement blockages, as are the halos.
set reserved {}
foreach inst [$block getInsts] {
    if {![string match decap_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend reserved [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] \
        [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbInst_destroy $inst
}
set halo_blockages {}
foreach halo $halos { lappend halo_blockages [odb::dbBlockage_create $block {*}$halo] }
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
write_supply_sources VDD 0.63 $::env(FLOW_DIR)/decap_VDD_sources.txt
set_pdnsim_net_voltage -net VDD -voltage 0.63
analyze_power_grid -net VDD -corner slow -vsrc $::env(FLOW_DIR)/decap_VDD_sources.txt
set cells {}
foreach name [dict get $decap map_cells] { lappend cells $name [dict get $capacitance $name] }
insert_decap -target_cap [expr {[dict get $decap budget_ff] - $placed_ff}] -cells $cells -net VDD
foreach blockage $halo_blockages { odb::dbBlockage_destroy $blockage }
foreach entry $reserved {
    lassign $entry name master orient x y blockage
    odb::dbBlockage_destroy $blockage
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect


# Lock the decaps, so that no later legalization moves them and no filler removal takes them out
foreach inst [$block getInsts] {
    if {[dict exists $capacitance [[$inst getMaster] getName]]} { $inst setPlacementStatus LOCKED }
}

# Count the decaps and the row fill with them
set decap_ff 0.0
set decap_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $capacitance $name]} continue
    set decap_ff [expr {$decap_ff + [dict get $capacitance $name]}]
    set decap_area [expr {$decap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
    incr decap_count
}
set fill [expr {100 * ($cell_area + $decap_area) / $row_area}]
puts [format "decap: %d cells, %.0f fF at SS, %.1f um2; rows %.1f%% full without them and %.1f%% with them" \
    $decap_count $decap_ff $decap_area [expr {100 * $cell_area / $row_area}] $fill]
if {$fill > 100 * [dict get $decap max_fill]} {
    error [format "decap: rows %.1f%% full with the decaps, above the outline's %.0f%%" $fill [expr {100 * [dict get $decap max_fill]}]]
}
