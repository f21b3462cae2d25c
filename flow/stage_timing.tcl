# Stage timing session

source flow/libraries.tcl
set build $::env(FLOW_DIR)
set stage $::env(REPORT_STAGE)
set tree_built [expr {[string match *4_* $stage] || [string match *5_* $stage] || [string match *6_* $stage]}]
read_stage $build/$stage.odb $tree_built
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Estimate wires from the placement, or from the global route when there is one
if {[string match *5_* $stage] || [string match *6_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
