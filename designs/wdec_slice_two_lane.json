{
  "top": "wdec_slice",
  "files": [
    "rtl/wdec_pkg.sv",
    "rtl/wdec_check_enable.sv",
    "rtl/wdec_clock_gate.sv",
    "rtl/wdec_fifo.sv",
    "rtl/wdec_bf16_sum4.sv",
    "rtl/wdec_bf16_mul.sv",
    "rtl/wdec_adder_tree.sv",
    "rtl/wdec_scale_mul.sv",
    "rtl/wdec_row_math.sv",
    "rtl/wdec_bank_ram.sv",
    "rtl/wdec_bank_queue.sv",
    "rtl/wdec_wavefront_alloc.sv",
    "rtl/wdec_return_xbar.sv",
    "rtl/wdec_gather.sv",
    "rtl/wdec_bank_sched.sv",
    "rtl/wdec_unpacker.sv",
    "rtl/wdec_tile_ram.sv",
    "rtl/wdec_tile_buffer.sv",
    "rtl/wdec_slice.sv"
  ],
  "inc": [],
  "defines": {
    "WDEC_LANES": "2"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/wdec_model_pkg.sv",
  "platform": "asap7",
  "bench": {
    "top": "wdec_tb",
    "files": [
      "rtl/wdec_sync.sv",
      "rtl/wdec_reset.sv",
      "rtl/wdec_code_in.sv",
      "rtl/wdec_book_in.sv",
      "rtl/wdec_drain.sv",
      "rtl/wdec_out.sv",
      "rtl/wdec_regs.sv",
      "rtl/wdec.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram7_64x256.sv",
      "model/wdec_model_pkg.sv",
      "tb/wdec_tb_pkg.sv",
      "tb/wdec_tb.sv"
    ],
    "inc": [],
    "defines": {
      "WDEC_LANES": "2"
    },
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_sw",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=collisions",
      "+test=scales",
      "+test=ordering",
      "+test=reload",
      "+test=framing",
      "+test=registers",
      "+test=reset_mid",
      "+test=reset_edges",
      "+test=reset_random"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wdec_slice_two_lane_func.sdc",
      "constraints/wdec_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
