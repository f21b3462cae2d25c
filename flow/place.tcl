# Placement

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/2_3_scan.odb

# Buffer the ports
# The scan enable is left out under case analysis and gets its tree after the stitch.
buffer_ports

# Place globally, timing-driven
global_placement -timing_driven -routability_driven -density 0.62
write_db $build/3_1_global.odb

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Settle the stitched design
global_placement -incremental -timing_driven -density 0.62

# Repair slew, capacitance and fanout, which also builds the scan enable tree
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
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
