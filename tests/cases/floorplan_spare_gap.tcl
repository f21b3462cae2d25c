# No spare cell in a square of 48 um at the centre of the die

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {24 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) < $half && abs($y - $centre_y) < $half} { odb::dbInst_destroy $inst }
}
