{
  "top": "zone_optimizer",
  "files": [
    "rtl/zone_pkg.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/config_decoder.sv",
    "rtl/field_streamer.sv",
    "rtl/gain_lane.sv",
    "rtl/histogram_crossbar.sv",
    "rtl/histogram_ingest.sv",
    "rtl/iteration_sequencer.sv",
    "rtl/level_streamer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_assembler.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/zone_optimizer.sv",
    "rtl/zone_updater.sv",
    "rtl/zone_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zone_optimizer_tb",
    "files": [
      "tb/zone_optimizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=level_stall +seed=2",
      "+test=field_stall +seed=3",
      "+test=config_change +seed=4",
      "+test=config_first +seed=5",
      "+test=malformed +seed=6",
      "+test=iterations +seed=7",
      "+test=extremes +seed=8",
      "+test=reset_hist +seed=9",
      "+test=reset_streams +seed=10",
      "+test=random +seed=11",
      "+test=kernels +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zone_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-based FM Music Synthesizer"
    ]
  }
}
