{
  "top": "aerial_engine",
  "files": [
    "rtl/l6eco/engine_config.sv",
    "build/l6wm/src/rtl/aerial_engine.sv",
    "build/l6wm/src/rtl/apb_registers.sv",
    "build/l6wm/src/rtl/clock_gate.sv",
    "build/l6wm/src/rtl/error_flags.sv",
    "build/l6wm/src/rtl/gray_count_sync.sv",
    "build/l6wm/src/rtl/job_queue.sv",
    "build/l6wm/src/rtl/kernel_store.sv",
    "build/l6wm/src/rtl/lane_tile.sv",
    "build/l6wm/src/rtl/mask_ring.sv",
    "build/l6wm/src/rtl/output_fifo.sv",
    "build/l6wm/src/rtl/result_collector.sv",
    "build/l6wm/src/rtl/sequencer.sv",
    "build/l6wm/src/rtl/skid_buffer.sv",
    "build/l6wm/src/rtl/sram_256x256.sv",
    "build/l6wm/src/rtl/stream_input.sv",
    "build/l6wm/src/rtl/sync_cell.sv",
    "build/l6wm/src/rtl/tap_feeder.sv",
    "build/l6wm/src/rtl/tile_accumulator.sv",
    "build/l6wm/src/rtl/tile_lane.sv",
    "build/l6wm/src/rtl/tile_magnitude.sv",
    "build/l6wm/src/rtl/tile_multiplier.sv",
    "build/l6wm/src/rtl/tile_results.sv",
    "build/l6wm/src/rtl/tile_window.sv",
    "build/l6wm/src/rtl/window_feeder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
      "build/l6wm/src/tb/fakeram7_256x256.sv",
      "build/l6wm/src/tb/ICGx1_ASAP7_75t_R.sv",
      "build/l6wm/src/tb/aerial_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l6eco"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases_l6eco",
      "+test=backpressure +cases=tests/cases_l6eco",
      "+test=gaps +cases=tests/cases_l6eco",
      "+test=reload +cases=tests/cases_l6eco",
      "+test=impulse +cases=tests/cases_l6eco",
      "+test=malformed +cases=tests/cases_l6eco",
      "+test=midkernel +cases=tests/cases_l6eco",
      "+test=saturation,full_scale,near_full_scale +cases=tests/cases_l6eco",
      "+test=apb +cases=tests/cases_l6eco",
      "+test=core_reset +cases=tests/cases_l6eco",
      "+test=apb_reset +cases=tests/cases_l6eco",
      "+test=lengths +cases=tests/cases_l6eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aerial_model.py",
  "macros": [
    "fakeram7_256x256",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aerial_engine/func.sdc"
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
