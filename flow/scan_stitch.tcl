# Scan chain stitch

if {[info commands read_stage] eq ""} {
    source flow/libraries.tcl
    read_stage $::env(FLOW_DIR)/3_1_global.odb
}
set build $::env(FLOW_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Sort the scan flops by clock
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $source [list [expr {double($x) / $units}] [expr {double($y) / $units}] $inst]
}

# Order flops as a snake over bands 5.4 um high, so that neighbours in a chain are neighbours in the layout
proc snake {flops} {
    set ordered {}
    foreach flop $flops {
        lassign $flop x y inst
        set band [expr {int($y / 5.4)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered { lindex $item 2 }]
}

# Split the core clock's flops into seven chains by vertical stripes
set core_flops [lsort -real -index 0 [dict get $flops clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [list clk [snake [lrange $core_flops $first $last]]]
}

# Put the configuration clock's flops on the eighth chain
lappend chains [list cfg_clk [snake [dict get $flops cfg_clk]]]

# Connect a pin to a port's net, making the net if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each link inverts the data and a chain shifts alternate polarities.
set record [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock members

    # Keep a synchroniser's first stage away from the end of the chain
    if {[llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # Buffer the scan input, which the port buffers passed by because it had no load then
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$input_buffer findITerm A] connect [port_net scan_in\[$index\]]
    [$input_buffer findITerm Y] connect $previous
    $input_buffer setLocation {*}[[lindex $members 0] getLocation]
    $input_buffer setPlacementStatus PLACED
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
        }
    }

    # Drive scan_out through its port buffer, or straight where there is none
    set out_net [port_net scan_out\[$index\]]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        [$block findBTerm scan_out\[$index\]] connect $previous
    }

    puts [format "scan stitch: chain %d on %s, %d flops" $index $clock [llength $members]]
    puts $record "chain $index $clock [llength $members] [join [lmap inst $members { $inst getName }] { }]"
    incr index
}
close $record

# Remove tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

write_db $build/3_2_stitched.odb
