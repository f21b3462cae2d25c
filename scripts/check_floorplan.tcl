# Floorplan and scan targets

set build $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc pass {text} { puts "check floorplan: ok    $text" }
proc fail {text} { incr ::failures; puts "check floorplan: FAIL  $text" }
proc judge {ok text} { if {$ok} { pass $text } else { fail $text } }

# Read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $build/3_3_place.def
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Apply a deliberately broken case, when one is given
if {[info exists ::env(CHECK_CASE)]} {
    puts "check floorplan: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Take the core as the die less the margin that the west and south rows show, because a DEF gives no core
# and the rows stop short of the bank column on the east edge.
set die [$block getDieArea]
set rows_box [$block getCoreArea]
set margin_x [expr {[$rows_box xMin] - [$die xMin]}]
set margin_y [expr {[$rows_box yMin] - [$die yMin]}]
set left [expr {[$die xMin] + $margin_x}]
set bottom [expr {[$die yMin] + $margin_y}]
set right [expr {[$die xMax] - $margin_x}]
set top [expr {[$die yMax] - $margin_y}]
set core_width [expr {($right - $left) / $units}]
set core_height [expr {($top - $bottom) / $units}]

# Outline of this configuration, and the starting utilization of this netlist
set outline [exec python3 scripts/outline.py tcl $::env(OUTLINE)]
set die_width [expr {([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {([$die yMax] - [$die yMin]) / $units}]
set expected_core [format "%.3f x %.3f" [dict get $outline core_width] [dict get $outline core_height]]
set expected_die [format "%.3f x %.3f" [dict get $outline die_width] [dict get $outline die_height]]
judge [expr {[format "%.3f x %.3f" $core_width $core_height] eq $expected_core}] \
    [format "core %.3f x %.3f um (%s outline, %s)" $core_width $core_height [dict get $outline name] $expected_core]
judge [expr {[format "%.3f x %.3f" $die_width $die_height] eq $expected_die}] \
    [format "die %.3f x %.3f um (%s outline, %s)" $die_width $die_height [dict get $outline name] $expected_die]
set synthesized [lindex [split [string trim [exec cat $::env(SYNTH_DIR)/area.txt]]] end]
puts [format "check floorplan: note  starting utilization %.1f%% of this netlist" \
    [expr {100 * $synthesized / ($core_width * $core_height)}]]

# Collect macros and blockages
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge [expr {[llength $macros] == [llength [dict get $outline macro]]}] "[llength $macros] macros ([llength [dict get $outline macro]])"

# Macro positions against the outline, within the track snap
set planned {}
foreach macro [dict get $outline macro] {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne [dict get $macro master]} continue
        foreach pattern [dict get $macro match] {
            if {[string match $pattern [$inst getName]]} { lappend found [$inst getName]; break }
        }
    }
    set found [lsort $found]
    if {[llength $found] <= [dict get $macro index]} {
        fail "no macro for [dict get $macro role]"
        continue
    }
    set inst [$block findInst [lindex $found [dict get $macro index]]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] - $left) / $units}]
    set y [expr {([$box yMin] - $bottom) / $units}]
    set near [expr {abs($x - [dict get $macro x]) <= 0.06 && abs($y - [dict get $macro y]) <= 0.06}]
    judge [expr {$near && [$inst getOrient] eq [dict get $macro orient]}] \
        [format "%s at %.3f %.3f %s (%.3f %.3f %s)" [dict get $macro role] $x $y [$inst getOrient] [dict get $macro x] [dict get $macro y] [dict get $macro orient]]
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { lappend hard [$blockage getBBox] }
}

# Macro orientation and edges
set limit [expr {14.0 * $units}]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    judge [expr {$orient in {R0 MY}}] "$name orientation $orient, pins on its west (R0) or east (MY) side"
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top}]
    judge $inside "$name inside the core"
    set edges_ok 1
    foreach distance [list [expr {[$box xMin] - $left}] [expr {$right - [$box xMax]}] [expr {[$box yMin] - $bottom}] [expr {$top - [$box yMax]}]] {
        if {$distance > 0.3 * $units && $distance < $limit} { set edges_ok 0 }
    }
    judge $edges_ok "$name flush with each edge (within the track snap) or 14 um from it"

    # Check the soft halo on the pin side
    set pin_side [expr {$orient in {MY R180} ? "east" : "west"}]
    set halo_ok 0
    foreach halo $soft {
        if {[$halo yMin] > [$box yMin] || [$halo yMax] < [$box yMax]} continue
        if {$pin_side eq "east" && [$halo xMin] == [$box xMax] && [$halo xMax] - [$box xMax] >= 5.0 * $units - 1} { set halo_ok 1 }
        if {$pin_side eq "west" && [$halo xMax] == [$box xMin] && [$box xMin] - [$halo xMin] >= 5.0 * $units - 1} { set halo_ok 1 }
        if {$pin_side eq "east" && [$box xMax] == $right} { set halo_ok 1 }
        if {$pin_side eq "west" && [$box xMin] == $left} { set halo_ok 1 }
    }
    judge $halo_ok "$name has a 5 um halo on its $pin_side pin side"
}

# Row bands between macros
set bands_ok 1
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x_gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set y_gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$x_gap < 0 && $y_gap < 0} {
            fail "[$first getName] overlaps [$second getName]"
            set bands_ok 0
            continue
        }
        set gap [expr {$x_gap < 0 ? $y_gap : ($y_gap < 0 ? $x_gap : -1)}]
        if {$gap < 0 || $gap >= $limit} continue

        # Macros that abut side by side must meet back to back, because their pins are on one side
        if {$gap <= 0.06 * $units} {
            if {$x_gap >= 0} {
                set west [expr {[$a xMin] < [$b xMin] ? $first : $second}]
                set east [expr {[$a xMin] < [$b xMin] ? $second : $first}]
                set backs [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"}]
                judge $backs "[$west getName] and [$east getName] abut back to back"
                if {!$backs} { set bands_ok 0 }
                continue
            }
        }

        # A narrower band must lie under a hard blockage
        set covered 0
        foreach blockage $hard {
            if {$y_gap >= 0 && [$blockage yMin] <= min([$a yMax], [$b yMax]) && [$blockage yMax] >= max([$a yMin], [$b yMin])} { set covered 1 }
            if {$x_gap >= 0 && [$blockage xMin] <= min([$a xMax], [$b xMax]) && [$blockage xMax] >= max([$a xMin], [$b xMin])} { set covered 1 }
        }
        if {!$covered} {
            fail [format "band of %.2f um between %s and %s" [expr {$gap / $units}] [$first getName] [$second getName]]
            set bands_ok 0
        }
    }
}
judge $bands_ok "no open row band under 14 um beside a macro"

# Pin sides and layers
set sides_ok 1
set layers_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected [expr {[regexp {^(rx_|rep_|desc_)} $name] ? "west" : ([regexp {^out_} $name] ? "east" : "south")}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set die [$block getDieArea]
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : ([$box yMin] <= [$die yMin] ? "south" : "north"))}]
            if {$side ne $expected} { set sides_ok 0; puts "check floorplan: $name on the $side edge" }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 7} { set layers_ok 0; puts "check floorplan: $name on [[$box getTechLayer] getName]" }
        }
    }
}
judge $sides_ok "pins west (rx_, rep_, desc_), east (out_), south (the rest)"
judge $layers_ok "signal pins on M7 and below"

# Routing layers in the flow's settings
set layer_setting_ok 1
foreach script {flow/cts.tcl flow/route.tcl} {
    set text [exec cat $script]
    foreach {match layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text] {
        if {$layer > 7} { set layer_setting_ok 0 }
    }
}
judge $layer_setting_ok "routing layers of the flow end at M7"

# Scan flops and their inputs
set plain 0
set open_scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { incr plain }
    if {[string match SDFH* $master] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open_scan }
}
judge [expr {$plain == 0}] "$plain flops without scan"
judge [expr {$open_scan == 0}] "$open_scan scan inputs unconnected"

# Chains
set chains [split [string trim [exec cat $build/scan_chains.txt]] \n]
judge [expr {[llength $chains] == 8}] "[llength $chains] chains (8)"
# Balance the clk chains: eight scan ports fix seven chains on clk, so the longest is the flop count over seven
set clk_flops 0
foreach chain $chains {
    lassign [split $chain] - index clock length
    if {$clock eq "clk"} { incr clk_flops $length }
}
set longest_allowed [expr {($clk_flops + 6) / 7}]
set clocks {}
foreach chain $chains {
    set words [split $chain]
    lassign $words - index clock length
    lappend clocks $clock
    set members [lrange $words 4 end]
    if {$clock eq "clk"} {
        judge [expr {$length <= $longest_allowed}] "chain $index on $clock, $length flops ($longest_allowed at most, balanced)"
    }
    judge [expr {![string match *first_stage* [lindex $members end]]}] "chain $index ends on [lindex $members end], no synchroniser's first stage"
}
judge [expr {[llength [lsearch -all $clocks clk]] == 7 && [llength [lsearch -all $clocks cfg_clk]] == 1}] "seven chains on clk and one on cfg_clk"

# Scan enable tree
set worst 0
foreach net [$block getNets] {
    set fanout [llength [$net getITerms]]
    if {[string match *scan_en* [$net getName]] && $fanout > $worst} { set worst $fanout }
}
judge [expr {$worst <= 33}] "scan enable buffered, largest net $worst pins"

# Placement utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } elseif {![string match TAPCELL* [$master getName]]} { set cell_area [expr {$cell_area + $area}] }
}
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set placed_limit [dict get $outline placed_utilization_max]
judge [expr {$placed < $placed_limit}] [format "placed utilization %.1f%% (under %.0f%%)" [expr {100 * $placed}] [expr {100 * $placed_limit}]]

# Row fill against the placement density
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} { set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / $units / $units}] }
}
set fill [expr {$cell_area / ($row_area - $tap_area)}]
set density [dict get $outline density]
judge [expr {$fill < $density}] [format "rows %.1f%% full, %.0f of %.0f um2 (under the density of %.2f)" \
    [expr {100 * $fill}] $cell_area [expr {$row_area - $tap_area}] $density]

# Row fill on each side of the bank complex's west face
set wall [expr {$left + [dict get $outline wall_x] * $units}]
foreach side {west east} {
    set side_rows($side) 0.0
    set side_cells($side) 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {double([$box dy]) / $units}]
    set west_part [expr {max(0, min([$box xMax], $wall) - [$box xMin])}]
    set east_part [expr {max(0, [$box xMax] - max([$box xMin], $wall))}]
    set side_rows(west) [expr {$side_rows(west) + $west_part / $units * $height}]
    set side_rows(east) [expr {$side_rows(east) + $east_part / $units * $height}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set side [expr {[lindex [$inst getLocation] 0] < $wall ? "west" : "east"}]
    if {[string match TAPCELL* [$master getName]]} {
        set side_rows($side) [expr {$side_rows($side) - $area}]
    } else {
        set side_cells($side) [expr {$side_cells($side) + $area}]
    }
}
foreach side {west east} {
    set side_fill [expr {$side_cells($side) / $side_rows($side)}]
    judge [expr {$side_fill < $density}] [format "rows %s of the bank complex %.1f%% full, %.0f of %.0f um2 (under %.2f)" \
        $side [expr {100 * $side_fill}] $side_cells($side) $side_rows($side) $density]
}

# Spare clusters: every kind in every cluster, inputs tied, reach over the rows, no spare in a keep-out
# Spares are found by name, spare_c<cluster>_<kind>_<n>, and each kind by the master that the outline gives.
set spares [dict get $outline spares]
set kinds {}
foreach kind [dict get $spares kinds] { dict set kinds [dict get $kind kind] $kind }
set clusters [dict create]
set spare_insts {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9_]+)_(\d+)$} [$inst getName] match cluster kind number]} continue
    lappend spare_insts $inst
    dict lappend clusters $cluster [list $kind $inst]
}
set complete_ok [expr {[dict size $clusters] > 0}]
set tied_ok 1
set spare_count 0
set clock_root [[$block findBTerm clk] getNet]
dict for {cluster members} $clusters {
    set found [dict create]
    set tie_loads [dict create]
    set tied_inputs 0
    foreach member $members {
        lassign $member kind inst
        dict incr found $kind
        set master [[$inst getMaster] getName]
        if {$kind eq "tie"} {
            if {$master ne [dict get $spares tie]} { set complete_ok 0; puts "check floorplan: spare_c$cluster tie is $master" }
            continue
        }
        if {![dict exists $kinds $kind] || $master ne [dict get $kinds $kind master]} {
            set complete_ok 0
            puts "check floorplan: [$inst getName] is $master, not a kind of the outline"
            continue
        }
        incr spare_count
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} { set tied_ok 0; puts "check floorplan: [$inst getName]/[$mterm getName] drives [$net getName]" }
                continue
            }
            if {[$mterm getName] eq [dict get $kinds $kind clock_pin]} {
                if {$net ne $clock_root} { set tied_ok 0; puts "check floorplan: [$inst getName]/[$mterm getName] is not on the clk root" }
                continue
            }
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
                }
            }
            if {![string match spare_c${cluster}_tie_* $driver]} {
                set tied_ok 0
                puts "check floorplan: [$inst getName]/[$mterm getName] is untied ([expr {$net eq "NULL" ? "open" : "on [$net getName]"}])"
                continue
            }
            dict incr tie_loads $driver
            incr tied_inputs
        }
    }
    dict for {kind settings} $kinds {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != [dict get $settings count]} {
            set complete_ok 0
            puts "check floorplan: spare cluster c$cluster holds $have of [dict get $settings count] $kind"
        }
    }
    set ties [expr {[dict exists $found tie] ? [dict get $found tie] : 0}]
    if {$ties * [dict get $spares inputs_per_tie] < $tied_inputs} {
        set complete_ok 0
        puts "check floorplan: spare cluster c$cluster ties $tied_inputs inputs on $ties tie cells"
    }
    dict for {tie loads} $tie_loads {
        if {$loads > [dict get $spares inputs_per_tie]} { set tied_ok 0; puts "check floorplan: $tie holds $loads inputs" }
    }
}
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr placed_cells }
}
judge $complete_ok [format "%d spare clusters, each with every kind; %d spare cells, %.2f%% of %d placed cells" \
    [dict size $clusters] $spare_count [expr {100.0 * $spare_count / max(1, $placed_cells)}] $placed_cells]
judge $tied_ok "every spare input tied low in its cluster, flop clocks on the clk root, no spare output used"

# Reach: every sampled row point within the reach of each kind, by Manhattan distance
set reach [expr {[dict get $spares reach] * $units}]
set positions [dict create]
foreach inst $spare_insts {
    regexp {^spare_c\d+_([a-z0-9_]+)_\d+$} [$inst getName] match kind
    set box [$inst getBBox]
    dict lappend positions $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set worst 0.0
set worst_point ""
set row_number 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {([$box yMin] - $bottom) / [$box dy] % 8 != 0} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {$x + 2.0 * $units}]} {
        dict for {kind points} $positions {
            if {$kind eq "tie"} continue
            set nearest inf
            foreach point $points {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [format "%s at %.1f %.1f" $kind [expr {($x - $left) / $units}] [expr {($y - $bottom) / $units}]]
            }
        }
    }
}
judge [expr {[dict size $positions] > 0 && $worst <= $reach}] [format "every row point within %.1f um of each spare kind, farthest %.1f um (%s)" \
    [dict get $spares reach] [expr {$worst / $units}] $worst_point]

# Keep-outs: halos, blockages, macros and the outline's areas
set keepouts {}
foreach box [concat $soft $hard] { lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach area [dict get $spares keepouts] {
    lassign [dict get $area box] x_min y_min x_max y_max
    lappend keepouts [list [expr {$left + $x_min * $units}] [expr {$bottom + $y_min * $units}] [expr {$left + $x_max * $units}] [expr {$bottom + $y_max * $units}]]
}
set inside {}
foreach inst $spare_insts {
    set box [$inst getBBox]
    foreach area $keepouts {
        lassign $area x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            lappend inside [$inst getName]
            break
        }
    }
}
judge [expr {[llength $inside] == 0}] "[llength $inside] spare cells in a halo, blockage, macro or kept area[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}]"

# Supply bumps on the M9 straps of their nets
set check [catch {exec python3 scripts/outline.py check-supply $::env(OUTLINE) $::env(SUPPLY)} message]
judge [expr {$check == 0}] "supply sources in [file tail $::env(SUPPLY)] follow the outline's bumps"
if {$check} { puts $message }
set straps {}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} { fail "no $net net"; continue }
    foreach wire [$found getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set text [exec cat $::env(SUPPLY)]
set points_ok 1
set points 0
foreach line [split $text \n] {
    if {![regexp {^sources\.(VDD|VSS) = (.*)$} $line match net body]} continue
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $body] {
        incr points
        set on 0
        foreach strap $straps {
            lassign $strap strap_net x_min y_min x_max y_max
            if {$strap_net eq $net && $x * $units >= $x_min && $x * $units <= $x_max && $y * $units >= $y_min && $y * $units <= $y_max} { set on 1 }
        }
        if {!$on} { set points_ok 0; puts "check floorplan: $net source at $x $y is on no $net strap" }
    }
}
judge [expr {$points_ok && $points > 0}] "$points supply source points, each on an M9 strap of its net"

if {$failures} {
    puts "check floorplan: $failures failed"
    exit 1
}
puts "check floorplan: all passed"
