{
  "top": "aerial_engine",
  "files": [
    "rtl/l6eco/engine_config.sv",
    "build/1g25m1/src/rtl/aerial_engine.sv",
    "build/1g25m1/src/rtl/apb_registers.sv",
    "build/1g25m1/src/rtl/clock_gate.sv",
    "build/1g25m1/src/rtl/error_flags.sv",
    "build/1g25m1/src/rtl/gray_count_sync.sv",
    "build/1g25m1/src/rtl/job_queue.sv",
    "build/1g25m1/src/rtl/kernel_store.sv",
    "build/1g25m1/src/rtl/lane_tile.sv",
    "build/1g25m1/src/rtl/mask_ring.sv",
    "build/1g25m1/src/rtl/output_fifo.sv",
    "build/1g25m1/src/rtl/result_collector.sv",
    "build/1g25m1/src/rtl/sequencer.sv",
    "build/1g25m1/src/rtl/skid_buffer.sv",
    "build/1g25m1/src/rtl/sram_256x128.sv",
    "build/1g25m1/src/rtl/sram_256x64.sv",
    "build/1g25m1/src/rtl/stream_input.sv",
    "build/1g25m1/src/rtl/sync_cell.sv",
    "build/1g25m1/src/rtl/tap_feeder.sv",
    "build/1g25m1/src/rtl/tile_accumulator.sv",
    "build/1g25m1/src/rtl/tile_lane.sv",
    "build/1g25m1/src/rtl/tile_magnitude.sv",
    "build/1g25m1/src/rtl/tile_multiplier.sv",
    "build/1g25m1/src/rtl/tile_results.sv",
    "build/1g25m1/src/rtl/tile_window.sv",
    "build/1g25m1/src/rtl/window_feeder.sv",
    "build/1g25m1/src/rtl/revision_tie.sv",
    "build/1g25m1/src/rtl/spare_cells.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aerial_engine_tb",
    "files": [
      "build/1g25m1/src/tb/fakeram_256x128.sv",
      "build/1g25m1/src/tb/fakeram_256x64.sv",
      "build/1g25m1/src/tb/ICGx1_ASAP7_75t_R.sv",
      "build/1g25m1/src/tb/aerial_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l6eco",
      "tests/registers_1g25m1.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=backpressure +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=gaps +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=reload +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=impulse +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=malformed +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=midkernel +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=saturation,full_scale,near_full_scale +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=apb +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=core_reset,apb_reset +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=lengths +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800",
      "+test=output_held +cases=tests/cases_l6eco +registers=tests/registers_1g25m1.hex +period_ns=0.800"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aerial_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/1g25/aerial_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_source_point",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
