# Outline one row taller than the frozen one

set block [ord::get_db_block]
set case_units [$block getDbUnitsPerMicron]

# Raise the north edge of the die by one row of 0.27 um
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(0.27 * $case_units)}]]
