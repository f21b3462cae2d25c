# Power grid

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/2_1_floorplan.odb

# Give the top layers their resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
# The first grid (M5 and M6 every 5.4 um, M7 every 10.8 um, M8 and M9 1.6 um wide every 20 um) dropped
# 18 mV in the open rows and 63 mV beside the FFT delays, against 18.9 mV allowed. Halving the M5 and M6
# pitch shortens the thin M2 rails between vias, and the top layers, which carry no signals, are widened.
set outline [exec python3 scripts/outline.py tcl $::env(OUTLINE)]
foreach stripe [dict get $outline grid stripe] {
    set options [list -grid core -layer [dict get $stripe layer] -width [dict get $stripe width] \
        -pitch [dict get $stripe pitch] -offset [dict get $stripe offset]]
    if {[dict exists $stripe spacing]} { lappend options -spacing [dict get $stripe spacing] }
    if {[dict exists $stripe followpins]} { lappend options -followpins }
    add_pdn_stripe {*}$options
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via spacing rules are not met by the default arrays above M6, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join every macro's M4 supply pins with M5 straps over it
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_pdn.odb
