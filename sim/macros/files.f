sim/macros/fakeram7_256x32.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram_256x64.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
sim/macros/fakeregfile_32x46.v
