# Scan flop swap

source flow/libraries.tcl
set build $::env(FLOW_DIR)
read_stage $build/2_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive and threshold
# The two masters have different pin lists, so each flop is rebuilt under its own name, which keeps the
# register names that the equivalence checks pair.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        if {[string match DFF* $name]} { lappend refused $name }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend refused $name
        continue
    }

    # Note the connections, then replace the flop
    set instance_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }

    # Tie the scan enable now and leave the scan input to the stitch
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Stop on any flop left without a scan twin
if {[llength $refused]} {
    error "scan swap: no scan twin for [lsort -unique $refused]"
}
puts "scan swap: $swapped flops swapped"

global_connect
write_db $build/2_3_scan.odb
