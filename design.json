{
  "top": "rop_top",
  "files": [
    "rtl/rop_rr_arbiter.sv",
    "rtl/rop_skid.sv",
    "rtl/rop_head_fifo.sv",
    "rtl/rop_distributor.sv",
    "rtl/rop_merge_buffer.sv",
    "rtl/rop_packer.sv",
    "rtl/rop_wb_arbiter.sv",
    "rtl/rop_merge.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_reg_block.sv",
    "rtl/rop_reg_front.sv",
    "rtl/rop_reset_pipe.sv",
    "rtl/rop_bitmap.sv",
    "rtl/rop_intake.sv",
    "rtl/rop_issue.sv",
    "rtl/rop_tile_ram.sv",
    "rtl/rop_lane.sv",
    "rtl/rop_pix_out.sv",
    "rtl/rop_resolve.sv",
    "rtl/rop_slot_table.sv",
    "rtl/rop_tracker.sv",
    "rtl/rop_slice.sv",
    "rtl/rop_spine_stage.sv",
    "rtl/rop_top.sv"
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
      "tb/rop_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=one_layer",
      "+test=column0",
      "+test=column3",
      "+test=back_to_back",
      "+test=largest",
      "+test=registers",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=2",
      "+test=reset_transfer +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rop_model.py",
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
