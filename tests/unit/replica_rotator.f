sim/macros/fakeram7_256x32.v
rtl/sram_clock_gate.sv
rtl/sram_1rw_256x32.sv
rtl/complex_multiplier.sv
rtl/phasor_table.sv
rtl/replica_rotator.sv
tests/unit/replica_rotator_tb.sv
