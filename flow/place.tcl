# Placement

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/2_3_scan.odb

# Buffer the ports
# The scan enable is left out under case analysis and gets its tree after the stitch.
buffer_ports

# Place globally, timing-driven, at the outline's density
set outline [exec python3 scripts/outline.py tcl $::env(OUTLINE)]
set density [dict get $outline density]
global_placement -timing_driven -routability_driven -density $density
write_db $build/3_1_global.odb

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Settle the stitched design
global_placement -incremental -timing_driven -density $density

# Repair slew, capacitance and fanout, which also builds the scan enable tree
estimate_parasitics -placement
repair_design

# Add the spare cell clusters
source flow/spares.tcl

# Move each SRAM clock gate to its macro's clock pin
# The gate drives the pin alone, so a short wire keeps the macro's clock edge sharp. It goes just outside
# the row cut on the pin side of the macro and is legalized with the rest.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set moved_gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pin [$macro findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set clearance [expr {int(2.2 * $units)}]
    if {[$macro getOrient] eq "MY"} {
        set gate_x [expr {[$box xMax] + $clearance}]
    } else {
        set gate_x [expr {[$box xMin] - $clearance - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    incr moved_gates
}
puts "place: $moved_gates SRAM clock gates moved to their macro clock pins"

# Legalize, then fix the spares where they landed
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
improve_placement
optimize_mirroring
check_placement

# Report timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -unconstrained_endpoints > $build/3_unconstrained.txt
report_design_area

write_db $build/3_3_place.odb
write_def $build/3_3_place.def
write_verilog $build/3_3_place.v
