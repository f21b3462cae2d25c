sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
sim/macros/fakeregfile_32x46.v
rtl/sram_rf_128x64.sv
rtl/sram_rf_64x64.sv
rtl/sram_rf_32x46.sv
rtl/complex_multiplier.sv
rtl/fft_delay_line.sv
rtl/fft_bf2i_stage.sv
rtl/fft_bf2ii_stage.sv
rtl/fft_twiddle_rom.sv
rtl/fft_twiddle_stage.sv
rtl/fft256.sv
tests/unit/fft256_tb.sv
