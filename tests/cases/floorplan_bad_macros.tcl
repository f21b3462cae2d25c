# Broken floorplan for the floorplan check

set block [ord::get_db_block]
set case_units [$block getDbUnitsPerMicron]

# Turn one replica bank by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# Lift the delay table 6 um off the south edge, which leaves a row band too narrow for taps
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [string match *ramp* [$inst getName]] || [string match *delay_table* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 6 * $case_units}]
        break
    }
}
