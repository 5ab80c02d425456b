{
  "top": "rop_top",
  "files": [
    "build/rop_top_a1/tree/rtl/rop_rr_arbiter.sv",
    "build/rop_top_a1/tree/rtl/rop_skid.sv",
    "build/rop_top_a1/tree/rtl/rop_head_fifo.sv",
    "build/rop_top_a1/tree/rtl/rop_distributor.sv",
    "build/rop_top_a1/tree/rtl/rop_merge_buffer.sv",
    "build/rop_top_a1/tree/rtl/rop_packer.sv",
    "build/rop_top_a1/tree/rtl/rop_wb_arbiter.sv",
    "build/rop_top_a1/tree/rtl/rop_merge.sv",
    "build/rop_top_a1/tree/rtl/rop_sync.sv",
    "build/rop_top_a1/tree/rtl/rop_reg_block.sv",
    "build/rop_top_a1/tree/rtl/rop_reg_front.sv",
    "build/rop_top_a1/tree/rtl/rop_reset_pipe.sv",
    "build/rop_top_a1/tree/rtl/rop_bitmap.sv",
    "build/rop_top_a1/tree/rtl/rop_intake.sv",
    "build/rop_top_a1/tree/rtl/rop_issue.sv",
    "build/rop_top_a1/tree/rtl/rop_tile_ram.sv",
    "build/rop_top_a1/tree/rtl/rop_lane.sv",
    "build/rop_top_a1/tree/rtl/rop_pix_out.sv",
    "build/rop_top_a1/tree/rtl/rop_resolve.sv",
    "build/rop_top_a1/tree/rtl/rop_slot_table.sv",
    "build/rop_top_a1/tree/rtl/rop_tracker.sv",
    "build/rop_top_a1/tree/rtl/rop_slice.sv",
    "build/rop_top_a1/tree/rtl/rop_spine_stage.sv",
    "build/rop_top_a1/tree/rtl/rop_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_top_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "build/rop_top_a1/tree/tb/rop_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rop_top_a1/tree/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/rop_top_a1/tree/tests/cases",
      "+test=one_layer +cases=build/rop_top_a1/tree/tests/cases",
      "+test=column0 +cases=build/rop_top_a1/tree/tests/cases",
      "+test=column3 +cases=build/rop_top_a1/tree/tests/cases",
      "+test=back_to_back +cases=build/rop_top_a1/tree/tests/cases",
      "+test=largest +cases=build/rop_top_a1/tree/tests/cases",
      "+test=registers +cases=build/rop_top_a1/tree/tests/cases",
      "+test=reset_core +seed=1 +cases=build/rop_top_a1/tree/tests/cases",
      "+test=reset_reg +seed=2 +cases=build/rop_top_a1/tree/tests/cases",
      "+test=reset_transfer +seed=3 +cases=build/rop_top_a1/tree/tests/cases",
      "+test=random +seed=4 +cases=build/rop_top_a1/tree/tests/cases",
      "+test=zero_quads +cases=build/rop_top_a1/tree/tests/cases"
    ]
  },
  "spec": "build/rop_top_a1/tree/doc/specification.rst",
  "model": "build/rop_top_a1/tree/model/rop_model.py",
  "macros": [
    "rop_slice",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_top/setup.tcl",
    "sdc": [
      "constraints/rop_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
