{
  "top": "replica_subtractor",
  "files": [
    "rtl/register_resets.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/sram_1rw_256x32.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sram_rf_64x64.sv",
    "rtl/sram_rf_32x46.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_bf2i_stage.sv",
    "rtl/fft_bf2ii_stage.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle_stage.sv",
    "rtl/fft256.sv",
    "rtl/phasor_table.sv",
    "rtl/replica_rotator.sv",
    "rtl/delay_ramp.sv",
    "rtl/input_framer.sv",
    "rtl/replica_table.sv",
    "rtl/segment_intake.sv",
    "rtl/block_tracker.sv",
    "rtl/pass_scheduler.sv",
    "rtl/spectrum_accumulator.sv",
    "rtl/spectrum_subtractor.sv",
    "rtl/spectrum_store.sv",
    "rtl/output_stream.sv",
    "rtl/register_port.sv",
    "rtl/control_registers.sv",
    "rtl/replica_subtractor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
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
      "model/replica_model.sv",
      "tb/random_source.sv",
      "tb/port_monitors.sv",
      "tb/replica_subtractor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +reset_values",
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
  "model": "model/replica_model.sv",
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
