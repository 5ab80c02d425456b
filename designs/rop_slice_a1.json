{
  "top": "rop_slice",
  "files": [
    "build/rop_slice_a1/rtl/rop_bitmap.sv",
    "build/rop_slice_a1/rtl/rop_intake.sv",
    "build/rop_slice_a1/rtl/rop_issue.sv",
    "build/rop_slice_a1/rtl/rop_tile_ram.sv",
    "build/rop_slice_a1/rtl/rop_lane.sv",
    "build/rop_slice_a1/rtl/rop_pix_out.sv",
    "build/rop_slice_a1/rtl/rop_resolve.sv",
    "build/rop_slice_a1/rtl/rop_slot_table.sv",
    "build/rop_slice_a1/rtl/rop_tracker.sv",
    "build/rop_slice_a1/rtl/rop_slice.sv"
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
      "build/rop_slice_a1/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/rop_slice_a1/tests/cases",
      "+test=one_layer +cases=build/rop_slice_a1/tests/cases",
      "+test=two_layers +cases=build/rop_slice_a1/tests/cases",
      "+test=same_address +cases=build/rop_slice_a1/tests/cases",
      "+test=back_to_back +cases=build/rop_slice_a1/tests/cases",
      "+test=closing_quad +cases=build/rop_slice_a1/tests/cases",
      "+test=last_write +cases=build/rop_slice_a1/tests/cases",
      "+test=random +seed=1 +cases=build/rop_slice_a1/tests/cases",
      "+test=backpressure +seed=2 +cases=build/rop_slice_a1/tests/cases",
      "+test=reset_mid_tile +seed=3 +cases=build/rop_slice_a1/tests/cases"
    ]
  },
  "spec": "build/rop_slice_a1/doc/specification.rst",
  "model": "build/rop_slice_a1/model/rop_model.py",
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
