# Picture of ECO 2's change: the five registers, the spares that they now use and the rerouted nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Cells without wires or fill; the changed nets in yellow, the registers in red and the used spares in green
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach net {_012604_ _012606_ _012609_ _012659_ _012660_ _012661_ eco2_*} {
        select -type Net -name $net -highlight 1
    }
    foreach register {block_timeout pause_limit} {
        select -type Inst -name "registers.${register}*" -highlight 3
    }
    foreach spare {spare_c012_nor2_1 spare_c012_mux_0 spare_c003_mux_0 spare_c012_nor2_0 spare_c012_inv_0 spare_c003_nor2_0 spare_c003_inv_0} {
        select -type Inst -name $spare -highlight 0
    }
    gui::clear_selections
    gui::zoom_to 60 5 90 32
    save_image -width 800 -area {60 5 90 32} $::env(PICTURE)
} false
