# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without wires or grid, with the spares in green and the decaps in yellow
# The display controls exist only once the viewer runs, so the drawing is handed to it as a script.
gui::show {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name DECAP* -highlight 1
    select -type Inst -name decap_* -highlight 1
    select -type Inst -name spare_c* -highlight 0
    gui::clear_selections
    save_image -width 800 $::env(PICTURE)
} false
