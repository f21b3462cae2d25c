# Port timing, flat or from the views

set corner $::env(VIEW_CORNER)
set source $::env(VIEWS_SOURCE)
set mode $::env(VIEWS_MODE)
set design $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)
puts "ports: $source in the $mode mode at the $corner corner"

source flow/corner_libraries.tcl
suppress_message STA 1010

# Read the routed block with its parasitics, and either the project's constraints or the hand-off SDC of the mode
if {$source in {flat handoff}} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macros { read_lef $platform/lef/$macro.lef }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc [expr {$source eq "flat" ? "constraints/$design.$mode.sdc" : "$views/${design}_${mode}_$corner.sdc"}]

    # Hold the clock gates' test enables low in the shift mode
    # OpenSTA passes no clock edge through the kit's clock gate while its test enable is held high, which
    # would leave every register behind a gate untimed. The gate's delay from its clock pin is the same with
    # the enable low, and the views time those registers.
    if {$mode eq "shift"} {
        set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
        set_case_analysis 0 [get_pins [lmap gate $gates { string cat [get_full_name $gate] /SE }]]
        puts "ports: test enables of [llength $gates] clock gates held low"
    }
}

# Read the abstract and the timing view of the mode and corner into the one-instance top
# The hand-off SDC is read as it stands. Its derates apply to the view's delay arcs, which the model writes
# without them, and not to its checks, which hold them already.
if {$source eq "views"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    read_liberty $views/$design[dict get {func {} shift _shift} $mode]_$corner.lib
    read_verilog flow/views_top.v
    link_design ${design}_top
    read_sdc $views/${design}_${mode}_$corner.sdc
}

# Report the worst slack of one group of ports
proc report_group {check group direction ports} {
    set side [dict get {setup max hold min} $check]
    set pins [get_ports $ports]
    if {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $side -from $pins -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1]
    }
    set slacks [lmap path $paths { get_property $path slack }]
    if {![llength $slacks]} {
        puts [format "ports: %s %s %s %s untimed" $::corner $check $group $direction]
        return
    }
    puts [format "ports: %s %s %s %s %.1f" $::corner $check $group $direction [tcl::mathfunc::min {*}$slacks]]
}

# Report every interface group, setup and hold
set groups {
    rx {in {rx_tdata[*] rx_tvalid} out {rx_tready}}
    replica {in {rep_tdata[*] rep_tuser[*] rep_tlast rep_tvalid desc_data[*] desc_valid} out {rep_tready desc_ready}}
    output {in {out_tready} out {out_tdata[*] out_tlast out_tvalid}}
    config {in {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]} out {cfg_ack cfg_rdata[*]}}
    scan {in {scan_in[*]} out {scan_out[*]}}
    reset {in {rst_n}}
    config_reset {in {cfg_rst_n}}
}
dict for {group directions} $groups {
    dict for {direction ports} $directions {
        puts "ports: group $group $direction $ports"
    }
}
foreach check {setup hold} {
    dict for {group directions} $groups {
        dict for {direction ports} $directions {
            report_group $check $group $direction $ports
        }
    }
}
