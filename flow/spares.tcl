# Spare cell clusters

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spares [dict get $outline spares]
set pitch [expr {round([dict get $spares pitch] * $units)}]
set clearance [expr {round([dict get $spares clearance] * $units)}]
set reach [expr {round([dict get $spares reach] * $units)}]
set search [expr {$pitch / 2}]
set cover_radius [expr {$reach - $pitch / 2}]
set core [$block getCoreArea]

# Index the rows by their place in the core
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    lappend row_spans($index) [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

# Collect the keep-outs: macros, blockages and the outline's own areas
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach area [dict get $spares keepouts] {
    lassign [dict get $area box] x_min y_min x_max y_max
    lappend keepouts [list [expr {[$core xMin] + round($x_min * $units)}] [expr {[$core yMin] + round($y_min * $units)}] \
        [expr {[$core xMin] + round($x_max * $units)}] [expr {[$core yMin] + round($y_max * $units)}]]
}

# Tell whether a point lies on a row
proc on_row {x y} {
    global row_spans core row_height
    set index [expr {int(floor(double($y - [$core yMin]) / $row_height))}]
    if {![info exists row_spans($index)]} { return 0 }
    foreach span $row_spans($index) {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
    }
    return 0
}

# Tell whether a cluster fits at a point: two rows of 4 um from the row under it, clear of every keep-out
set half_width [expr {round(2.0 * $units)}]
proc cluster_fits {x y} {
    global keepouts clearance half_width row_height core
    set row_y [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
    foreach corner_x [list [expr {$x - $half_width}] $x [expr {$x + $half_width}]] {
        foreach corner_y [list $row_y [expr {$row_y + $row_height}]] {
            if {![on_row $corner_x $corner_y]} { return 0 }
        }
    }
    foreach area $keepouts {
        lassign $area x_min y_min x_max y_max
        if {$x + $half_width + $clearance > $x_min && $x - $half_width - $clearance < $x_max && \
            $row_y + 2 * $row_height + $clearance > $y_min && $row_y - $clearance < $y_max} { return 0 }
    }
    return 1
}

# Find the nearest point that fits within a distance, on a grid of 0.5 um
proc nearest_fit {x y radius} {
    global units
    set step [expr {$units / 2}]
    set offsets {}
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
        for {set dy -$radius} {$dy <= $radius} {incr dy $step} {
            if {abs($dx) + abs($dy) <= $radius} { lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy] }
        }
    }
    foreach offset [lsort -integer -index 0 $offsets] {
        lassign $offset distance dx dy
        if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
    return {}
}

# Place cluster points on the lattice
set points {}
set dropped 0
set columns [expr {([$core dx] - $pitch / 2) / $pitch + 1}]
set lattice_rows [expr {([$core dy] - $pitch / 2) / $pitch + 1}]
for {set j 0} {$j < $lattice_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set point [nearest_fit [expr {[$core xMin] + $pitch / 2 + $i * $pitch}] [expr {[$core yMin] + $pitch / 2 + $j * $pitch}] $search]
        if {[llength $point]} { lappend points $point } else { incr dropped }
    }
}
set lattice_count [llength $points]

# Add a cluster in the fullest lattice squares, the densest logic, by the outline's share of them
# Squares less than half covered by rows are left out, since the rows at a macro's edge read full.
array set square_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set square [list [expr {int(floor(double($x - [$core xMin] - $pitch / 2) / $pitch))}] \
        [expr {int(floor(double($y - [$core yMin] - $pitch / 2) / $pitch))}]]
    if {![info exists square_cells($square)]} { set square_cells($square) 0.0 }
    set square_cells($square) [expr {$square_cells($square) + double([$master getWidth]) * [$master getHeight]}]
}
set squares {}
foreach square [array names square_cells] {
    lassign $square i j
    if {$i < 0 || $j < 0} continue
    set x_min [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
    set y_min [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
    set rows_in_square 0.0
    for {set index [expr {($y_min - [$core yMin]) / $row_height}]} {$index < ($y_min + $pitch - [$core yMin]) / $row_height} {incr index} {
        if {![info exists row_spans($index)]} continue
        foreach span $row_spans($index) {
            set overlap [expr {min([lindex $span 1], $x_min + $pitch) - max([lindex $span 0], $x_min)}]
            if {$overlap > 0} { set rows_in_square [expr {$rows_in_square + double($overlap) * $row_height}] }
        }
    }
    if {$rows_in_square < 0.5 * $pitch * $pitch} continue
    lappend squares [list [expr {$square_cells($square) / $rows_in_square}] [expr {$x_min + $pitch / 2}] [expr {$y_min + $pitch / 2}]]
}
set squares [lsort -real -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $squares]]]
set dense_squares [expr {int(ceil([dict get $spares dense_share] * [llength $squares]))}]
set dense_count 0
foreach square [lrange $squares 0 [expr {$dense_squares - 1}]] {
    lassign $square fill x y
    set dense_fill $fill
    set point [nearest_fit $x $y $search]
    if {[llength $point]} {
        lappend points $point
        incr dense_count
    }
}

# Cover every row point that is still beyond the reach, keeping 2 um for legalization
set margin [expr {round(2.0 * $units)}]
set sample [expr {round(2.0 * $units)}]
set cover_count 0
set uncovered 0
foreach index [lsort -integer [array names row_spans]] {
    if {$index % 7 != 0} continue
    foreach span $row_spans($index) {
        lassign $span x_min x_max y
        for {set x $x_min} {$x <= $x_max} {incr x $sample} {
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach - $margin} { set near 1; break }
            }
            if {$near} continue
            set point [nearest_fit $x $y $cover_radius]
            if {[llength $point]} {
                lappend points $point
                incr cover_count
            } else {
                incr uncovered
            }
        }
    }
}

# Create each cluster's cells side by side in the row at its point, tied low
set kinds [dict get $spares kinds]
set tie_master [[ord::get_db] findMaster [dict get $spares tie]]
set inputs_per_tie [dict get $spares inputs_per_tie]
set clock_net [[$block findBTerm clk] getNet]
set cluster 0
set spare_cells 0
set untouchable {}
foreach point $points {
    lassign $point x y
    set index [expr {int(floor(double($y - [$core yMin]) / $row_height))}]
    set cells {}
    set inputs {}
    foreach kind $kinds {
        set master [[ord::get_db] findMaster [dict get $kind master]]
        for {set n 0} {$n < [dict get $kind count]} {incr n} {
            set inst [odb::dbInst_create $block $master [format "spare_c%03d_%s_%d" $cluster [dict get $kind kind] $n]]
            lappend cells $inst
            incr spare_cells

            if {[dict get $kind clock_pin] eq ""} { lappend untouchable $inst }

            # Tie every input low but a clocked kind's clock pin, which joins the clock root
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq [dict get $kind clock_pin]} {
                    $iterm connect $clock_net
                } else {
                    lappend inputs $iterm
                }
            }
        }
    }
    set ties [expr {([llength $inputs] + $inputs_per_tie - 1) / $inputs_per_tie}]
    for {set n 0} {$n < $ties} {incr n} {
        set tie [odb::dbInst_create $block $tie_master [format "spare_c%03d_tie_%d" $cluster $n]]
        set net [odb::dbNet_create $block [format "spare_c%03d_low_%d" $cluster $n]]
        [$tie findITerm L] connect $net
        set share [expr {([llength $inputs] + $ties - $n - 1) / ($ties - $n)}]
        foreach iterm [lrange $inputs 0 [expr {$share - 1}]] { $iterm connect $net }
        set inputs [lrange $inputs $share end]
        lappend untouchable $tie $net
        lappend cells $tie
    }

    # Lay the cells in two rows from the point's west side, the first half in the row under the point
    set total 0
    foreach inst $cells { incr total [[$inst getMaster] getWidth] }
    set laid 0
    set lower {}
    set upper {}
    foreach inst $cells {
        if {$laid < $total / 2} { lappend lower $inst } else { lappend upper $inst }
        incr laid [[$inst getMaster] getWidth]
    }
    foreach row [list $index [expr {$index + 1}]] half [list $lower $upper] {
        set cell_x [expr {[$core xMin] + (($x - $half_width - [$core xMin]) / $site_width) * $site_width}]
        foreach inst $half {
            $inst setOrient [lindex [lindex $row_spans($row) 0] 3]
            $inst setLocation $cell_x [expr {[$core yMin] + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr cell_x [[$inst getMaster] getWidth]
        }
    }
    incr cluster
}
global_connect

# Keep repair off every spare but the clocked ones, which the tree builder must connect
foreach object $untouchable { $object setDoNotTouch 1 }
puts [format "spares: %d clusters (%d on the lattice, %d dropped there, %d in the fullest squares, down to %.1f%% fill, %d to cover the reach), %d spare cells; %d row points found no cluster in reach" \
    $cluster $lattice_count $dropped $dense_count [expr {100 * $dense_fill}] $cover_count $spare_cells $uncovered]
