{
  "top": "replica_subtractor",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_clock_gate.sv",
    "build/eco/rtl/sram_1rw_256x32.sv",
    "build/eco/rtl/sram_1rw_256x64.sv",
    "build/eco/rtl/sram_1rw_256x128.sv",
    "build/eco/rtl/sram_rf_128x64.sv",
    "build/eco/rtl/sram_rf_64x64.sv",
    "build/eco/rtl/sram_rf_32x46.sv",
    "build/eco/rtl/complex_multiplier.sv",
    "build/eco/rtl/fft_delay_line.sv",
    "build/eco/rtl/fft_bf2i_stage.sv",
    "build/eco/rtl/fft_bf2ii_stage.sv",
    "build/eco/rtl/fft_twiddle_rom.sv",
    "build/eco/rtl/fft_twiddle_stage.sv",
    "build/eco/rtl/fft256.sv",
    "build/eco/rtl/phasor_table.sv",
    "build/eco/rtl/replica_rotator.sv",
    "build/eco/rtl/delay_ramp.sv",
    "build/eco/rtl/input_framer.sv",
    "build/eco/rtl/replica_table.sv",
    "build/eco/rtl/segment_intake.sv",
    "build/eco/rtl/block_tracker.sv",
    "build/eco/rtl/pass_scheduler.sv",
    "build/eco/rtl/spectrum_accumulator.sv",
    "build/eco/rtl/spectrum_subtractor.sv",
    "build/eco/rtl/spectrum_store.sv",
    "build/eco/rtl/output_stream.sv",
    "build/eco/rtl/register_port.sv",
    "build/eco/rtl/control_registers.sv",
    "build/eco/rtl/replica_subtractor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "replica_subtractor_tb",
    "files": [
      "build/eco/model/replica_model.sv",
      "build/eco/tb/random_source.sv",
      "build/eco/tb/port_monitors.sv",
      "build/eco/tb/replica_subtractor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +reset_values +sample_interval=40",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=banks",
      "+test=ordering",
      "+test=pause",
      "+test=tables",
      "+test=saturation",
      "+test=span",
      "+test=burst",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/replica_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/replica_subtractor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
