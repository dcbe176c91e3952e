{
  "top": "lane_tile",
  "files": [
    "rtl/l6/engine_config.sv",
    "build/l6lp/src/rtl/lane_tile.sv",
    "build/l6lp/src/rtl/clock_gate.sv",
    "build/l6lp/src/rtl/tile_accumulator.sv",
    "build/l6lp/src/rtl/tile_lane.sv",
    "build/l6lp/src/rtl/tile_magnitude.sv",
    "build/l6lp/src/rtl/tile_multiplier.sv",
    "build/l6lp/src/rtl/tile_results.sv",
    "build/l6lp/src/rtl/tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aerial_engine_tb",
    "files": [
      "rtl/aerial_engine.sv",
      "rtl/apb_registers.sv",
      "rtl/error_flags.sv",
      "rtl/gray_count_sync.sv",
      "rtl/job_queue.sv",
      "rtl/kernel_store.sv",
      "rtl/mask_ring.sv",
      "rtl/output_fifo.sv",
      "rtl/result_collector.sv",
      "rtl/sequencer.sv",
      "rtl/skid_buffer.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/stream_input.sv",
      "rtl/sync_cell.sv",
      "rtl/tap_feeder.sv",
      "rtl/window_feeder.sv",
      "tb/fakeram_256x128.sv",
      "tb/fakeram_256x64.sv",
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/aerial_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l6"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=tests/cases_l6",
      "+test=backpressure +cases=tests/cases_l6",
      "+test=gaps +cases=tests/cases_l6",
      "+test=reload +cases=tests/cases_l6",
      "+test=impulse +cases=tests/cases_l6",
      "+test=malformed +cases=tests/cases_l6",
      "+test=midkernel +cases=tests/cases_l6",
      "+test=saturation +cases=tests/cases_l6",
      "+test=apb +cases=tests/cases_l6",
      "+test=core_reset +cases=tests/cases_l6",
      "+test=apb_reset +cases=tests/cases_l6",
      "+test=lengths +cases=tests/cases_l6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aerial_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
