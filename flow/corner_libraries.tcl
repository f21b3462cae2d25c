# Cells and macros at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

# Read the kit's cells and the macros at the one corner
suppress_message STA 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
