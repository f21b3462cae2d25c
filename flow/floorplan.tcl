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

# Take the outline fixed at RTL freeze: 476 rows by 3,332 sites, a core of 179.928 x 128.520 um
# The area above is reported only, so that a later netlist leaves the outline where the chip expects it.
set row_height 0.270
set rows 476
set sites 3332
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * 0.054}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Check that a bank column fits, with a band for the blockage between its banks
set column_height [expr {84.0 + 42.0}]
if {$core_height < $column_height + 2.0} {
    error "floorplan: core height $core_height um leaves no band in a bank column of $column_height um"
}

# Make the die with a margin for the pins
set margin 2.16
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

set overlap [find_macro fakeram7_256x32 {*framer* *overlap*}]
set quarter_wave [find_macro fakeram7_256x32 {*rotator* *quarter*}]
set delay_table [find_macro fakeram7_256x32 {*ramp* *delay_table*}]
set fft_delays [list [find_macro fakeregfile_128x64 *] [find_macro fakeregfile_64x64 *] [find_macro fakeregfile_32x46 *]]
set replica_bank_a [find_macro fakeram_256x128 * 0]
set replica_bank_b [find_macro fakeram_256x128 * 1]
set received_bank_a [find_macro fakeram_256x64 * 0]
set received_bank_b [find_macro fakeram_256x64 * 1]

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc macro_height {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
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

# A macro that is not flush with an edge keeps 16 um from it and 18 um from its neighbours, so that
# every row band beside it stays at least 14 um wide after the 2 um row halo.
set edge_spacing 16.0
set spacing 18.0
set channel 30.0

# Place the bank columns at the east edge
# Bank B is flush with the east edge with its pins facing west. Bank A is mirrored so that its pins face
# east, and the accumulate, subtract and output logic sits in the channel between.
set column_b [expr {$right - [macro_width $replica_bank_b]}]
set column_a [expr {$column_b - $channel - [macro_width $replica_bank_a]}]
place_inside $replica_bank_b $column_b [expr {$top - [macro_height $replica_bank_b]}] R0
place_inside $received_bank_b $column_b $bottom R0
place_inside $replica_bank_a $column_a [expr {$top - [macro_height $replica_bank_a]}] MY
place_inside $received_bank_a $column_a $bottom MY

# Place the overlap and quarter-wave RAMs in the west third
# Both are mirrored so that their pins face the framer and rotator logic to the east. The quarter-wave
# table sits flush in the north-west corner, because the north edge has no room for the FFT delays
# otherwise.
set west_column [expr {$left + $edge_spacing}]
place_inside $quarter_wave $left [expr {$top - [macro_height $quarter_wave]}] MY
place_inside $overlap $west_column $bottom MY

# Place the FFT delay macros along the north edge in stage order
set first [expr {$left + [macro_width $quarter_wave] + $spacing}]
set last [expr {$column_a - $spacing}]
set widths 0.0
foreach name $fft_delays { set widths [expr {$widths + [macro_width $name]}] }
set gap [expr {($last - $first - $widths) / ([llength $fft_delays] - 1)}]
if {$gap < $spacing} {
    error "floorplan: the FFT delay macros leave gaps of $gap um on the north edge"
}
set x $first
foreach name $fft_delays {
    place_inside $name $x [expr {$top - [macro_height $name]}] R0
    set x [expr {$x + [macro_width $name] + $gap}]
}

# Place the delay table on the south edge beside the received banks
set table_x [expr {$column_a - $spacing - [macro_width $delay_table]}]
place_inside $delay_table $table_x $bottom R0

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Block the band between the banks of each column
# The band is too short for rows of its own, so the rows that cross it are cut there as well.
set bands {}
foreach {north south} [list $replica_bank_a $received_bank_a $replica_bank_b $received_bank_b] {
    set north_box [[$block findInst $north] getBBox]
    set south_box [[$block findInst $south] getBBox]
    set band [list [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
    lappend bands $band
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
