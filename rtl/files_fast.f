rtl/register_resets_fast.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_clock_gate.sv
rtl/sram_1rw_256x32.sv
rtl/sram_1rw_256x64.sv
rtl/sram_1rw_256x128.sv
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
rtl/phasor_table.sv
rtl/replica_rotator.sv
rtl/delay_ramp.sv
rtl/input_framer.sv
rtl/replica_table.sv
rtl/segment_intake.sv
rtl/block_tracker.sv
rtl/pass_scheduler.sv
rtl/spectrum_accumulator.sv
rtl/spectrum_subtractor.sv
rtl/spectrum_store.sv
rtl/output_stream.sv
rtl/register_port.sv
rtl/control_registers.sv
rtl/replica_subtractor.sv
