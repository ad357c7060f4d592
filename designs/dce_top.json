{
  "top": "dce_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_bypass.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/revision_ties.sv",
    "rtl/common/sram_rf_128x64.sv",
    "rtl/common/sram_rf_64x64.sv",
    "rtl/common/sram_sp_256x256.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/decoder/huff_decoder.sv",
    "rtl/decoder/huff_fifo.sv",
    "rtl/decoder/huff_packer.sv",
    "rtl/decoder/huff_stream.sv",
    "rtl/decoder/huff_table_build.sv",
    "rtl/slice/bank_xbar.sv",
    "rtl/slice/copy_unit.sv",
    "rtl/slice/dce_slice.sv",
    "rtl/slice/drain.sv",
    "rtl/slice/fill_pack.sv",
    "rtl/slice/offset_queue.sv",
    "rtl/slice/slice_mbist.sv",
    "rtl/slice/tile_ctrl.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/core_reset_ctrl.sv",
    "rtl/top/dce_top.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/lane_route.sv",
    "rtl/top/staging.sv",
    "rtl/top/stream_in.sv",
    "rtl/top/top_mbist.sv",
    "rtl/top/write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_por_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=limits",
      "+test=errors",
      "+test=matches600",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=bist",
      "+test=regs",
      "+test=fill_queues",
      "+test=reclaim"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
