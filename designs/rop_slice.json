{
  "top": "rop_slice",
  "files": [
    "rtl/rop_bitmap.sv",
    "rtl/rop_intake.sv",
    "rtl/rop_issue.sv",
    "rtl/rop_tile_ram.sv",
    "rtl/rop_lane.sv",
    "rtl/rop_pix_out.sv",
    "rtl/rop_resolve.sv",
    "rtl/rop_slot_table.sv",
    "rtl/rop_tracker.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_slice_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/rop_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=one_layer",
      "+test=two_layers",
      "+test=same_address",
      "+test=back_to_back",
      "+test=closing_quad",
      "+test=last_write",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_mid_tile +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rop_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_slice/setup.tcl",
    "sdc": [
      "constraints/rop_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
