# Floorplan

source flow/libraries.tcl
set build $::env(FLOW_DIR)

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Measure the synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline of this configuration
# The area above is reported only, so that a later netlist leaves the outline where the chip expects it.
set outline [exec python3 scripts/outline.py tcl $::env(OUTLINE)]
set rows [dict get $outline rows]
set sites [dict get $outline sites]
set core_height [dict get $outline core_height]
set core_width [dict get $outline core_width]
puts [format "floorplan: %s outline, cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    [dict get $outline name] $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die with a margin for the pins
set margin [dict get $outline margin]
initialize_floorplan -site asap7sc7p5t -core_space $margin -rows $rows -sites $sites
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $units}]
set bottom [expr {double([$core yMin]) / $units}]
set right [expr {double([$core xMax]) / $units}]
set top [expr {double([$core yMax]) / $units}]

# Find the macros by master and by the unit that holds them
proc find_macro {master patterns {index 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found [$inst getName]
                break
            }
        }
    }
    set found [lsort $found]
    if {[llength $found] <= $index} {
        error "floorplan: no instance of $master matches $patterns"
    }
    return [lindex $found $index]
}

# Snap a coordinate to the manufacturing grid
proc on_grid {value} {
    expr {round($value * 1000.0) / 1000.0}
}

# Place a macro with its pins on tracks, stepping it back inside the core where the snap pushed it out
proc place_inside {name x y orient} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    for {set step 0} {$step < 4} {incr step} {
        [$block findInst $name] setPlacementStatus PLACED
        place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] -orientation $orient
        set box [[$block findInst $name] getBBox]
        set moved 0
        if {[$box yMax] > [$core yMax]} { set y [expr {$y - 0.048}]; set moved 1 }
        if {[$box xMax] > [$core xMax]} { set x [expr {$x - 0.054}]; set moved 1 }
        if {[$box yMin] < [$core yMin]} { set y [expr {$y + 0.048}]; set moved 1 }
        if {[$box xMin] < [$core xMin]} { set x [expr {$x + 0.054}]; set moved 1 }
        if {!$moved} return
    }
    error "floorplan: $name can't be placed inside the core"
}

# Place the macros where the outline puts them
# Each macro has its pins on its west side in R0, so a macro whose pins face east is mirrored (MY).
foreach macro [dict get $outline macro] {
    set name [find_macro [dict get $macro master] [dict get $macro match] [dict get $macro index]]
    place_inside $name [expr {$left + [dict get $macro x]}] [expr {$bottom + [dict get $macro y]}] [dict get $macro orient]
    puts [format "floorplan: %s %s at %.3f %.3f %s" [dict get $macro role] $name [dict get $macro x] [dict get $macro y] [dict get $macro orient]]
}

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Block every band between two stacked macros that is too short for rows of its own
# The rows that cross such a band are cut there as well.
set band_limit [expr {14.0 * $units}]
set bands {}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
foreach south $macro_insts {
    foreach north $macro_insts {
        set south_box [$south getBBox]
        set north_box [$north getBBox]
        if {[$north_box yMin] <= [$south_box yMax]} continue
        if {[$north_box yMin] - [$south_box yMax] >= $band_limit} continue
        if {[$north_box xMax] <= [$south_box xMin] || [$north_box xMin] >= [$south_box xMax]} continue
        lappend bands [list [expr {max([$south_box xMin], [$north_box xMin])}] [$south_box yMax] \
            [expr {min([$south_box xMax], [$north_box xMax])}] [$north_box yMin]]
    }
}
set bands [lsort -integer -index 0 [lsort -integer -index 1 $bands]]
foreach band $bands {
    create_blockage -region [lmap value $band { expr {double($value) / $units} }]
}
foreach band $bands {
    lassign $band band_left band_bottom band_right band_top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
        if {[$box xMax] <= $band_left || [$box xMin] >= $band_right} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set row_right [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($band_left - $origin_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$origin_x + int(ceil(double($band_right - $origin_x) / $site_width)) * $site_width}]
        set east_sites [expr {($row_right - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# Keep a 5 um halo on the pin side of each macro for hold buffers
# The halo is soft so that the global placer leaves it free and repair can still put buffers there.
set halo 5.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_min [expr {double([$box xMin]) / $units}]
    set x_max [expr {double([$box xMax]) / $units}]
    set y_min [expr {double([$box yMin]) / $units}]
    set y_max [expr {double([$box yMax]) / $units}]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -soft -region [list $x_max $y_min [expr {min($x_max + $halo, $right)}] $y_max]
    } else {
        create_blockage -soft -region [list [expr {max($x_min - $halo, $left)}] $y_min $x_min $y_max]
    }
}

# Insert taps and end caps, cutting rows 2 um around each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2

# Place the pins by interface
# East and west pins are on M6 because the bank column on the east edge blocks M4.
set west_pins {}
set east_pins {}
set south_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[regexp {^(rx_|rep_|desc_)} $name]} {
        lappend west_pins $name
    } elseif {[regexp {^out_} $name]} {
        lappend east_pins $name
    } else {
        lappend south_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
puts "floorplan: pins west [llength $west_pins], east [llength $east_pins], south [llength $south_pins]"

write_db $build/2_1_floorplan.odb
