# Synthesis of the block
# Words: top, file list, constraints, output folder, threads

lassign $argv top file_list constraints out threads
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out

# Read the slow corner, LVT first so that flops and clock buffers take it
foreach vt {LVT RVT SLVT} {
    foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                   SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz} {
        read_liberty $libraries/asap7sc7p5t_[string map [list @ $vt] $group]
    }
}

# Read the macros last
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $libraries/$macro.lib
}

# Read wires of the kit
read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_lef -library $lefs/asap7sc7p5t_28_L_1x_220121a.lef

# Bar cells that the layout can't use
# DFFHQx4 has no scan twin, and the scan swap maps only DFFHQN to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* TAPCELL* FILLER* DECAP*}

# Keep registers as the RTL names them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Read the sources
set sources {}
set includes {}
set listing [open $file_list]
foreach line [split [read $listing] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[string match "+incdir+*" $line]} {
        lappend includes [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $listing
set include_words {}
foreach folder $includes { lappend include_words -include $folder }
read_rtl -top $top {*}$include_words {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff $constraints

# Keep every clock gate, also one that is always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize
synthesize -effort medium -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
