# Libraries and corners

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set macros {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

# Slow corner for setup, fast corner for hold
# A view session names one corner, because views written with both loaded mix their delays.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER) [dict get $corners $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }

    # The macros have one typical view, which serves both corners
    foreach macro $macros {
        read_liberty -corner $corner $libraries/$macro.lib
    }
}

# Read a stage database with its constraints
proc read_stage {database {tree_built 0}} {
    read_db $database
    set ::clock_tree_built $tree_built
    read_sdc $::env(FUNC_SDC)
    source $::platform/setRC.tcl
}

# Time the scan inputs for hold repair
# The functional constraints hold scan_en low, which leaves the shift paths into SI untimed. Free it so that
# repair sees them, and cut the paths from the port, which is static in every mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Bar cells that the layout can't use
# DFFHQx4 has no scan twin, and the scan swap maps only rising-edge DFFHQN flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# Write a net's bump points from the supply file as a source file for the grid analysis
proc write_supply_sources {net volts path} {
    set supply [open $::env(SUPPLY)]
    set text [read $supply]
    close $supply
    set handle [open $path w]
    set points 0
    foreach line [split $text \n] {
        if {![regexp "^sources\\.$net = (.*)\$" $line match body]} continue
        foreach {point x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body] {
            puts $handle "$x, $y, 2.0, $volts"
            incr points
        }
    }
    close $handle
    if {$points == 0} { error "no $net sources in $::env(SUPPLY)" }
    puts "$net fed at $points bump points"
}
