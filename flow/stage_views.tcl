# Netlist, DEF and estimated parasitics of a stage

# Read the stage at one corner
# The parasitics come from placement estimates, so a power run on this folder is an early reading and
# not the routed figure.
source flow/libraries.tcl
set corner $::env(VIEW_CORNER)
set output $::env(STAGE_DIR)
file mkdir $output
read_stage $::env(FLOW_DIR)/$::env(STAGE).odb 1
set_propagated_clock [all_clocks]

# Write the estimated parasitics under the names of a finished folder
estimate_parasitics -placement -spef_file $output/6_final_$corner.spef
puts "stage views: $output/6_final_$corner.spef"

# Write the netlist and DEF once
if {$corner eq "slow"} {
    write_def $output/6_final.def
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $output/6_final.v
    puts "stage views: $output/6_final.def and 6_final.v"
}
