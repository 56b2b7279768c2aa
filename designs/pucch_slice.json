{
  "top": "pucch_slice",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/slice_ingress.sv",
    "rtl/seq_strip.sv",
    "rtl/dft12.sv",
    "rtl/tap_store.sv",
    "rtl/metric_acc.sv",
    "rtl/slice_egress.sv",
    "rtl/pucch_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pucch_rx_tb",
    "files": [
      "rtl/sram_256x64.sv",
      "rtl/spine_ingress.sv",
      "rtl/tone_fanout.sv",
      "rtl/entry_check.sv",
      "rtl/alloc_table.sv",
      "rtl/metric_sum.sv",
      "rtl/metric_queue.sv",
      "rtl/ml_search_window.sv",
      "rtl/ml_search_pick.sv",
      "rtl/ml_search_ring.sv",
      "rtl/ml_search_dtx.sv",
      "rtl/ml_search.sv",
      "rtl/dec_egress.sv",
      "rtl/pucch_spine.sv",
      "rtl/pucch_rx.sv",
      "tb/pucch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=ring",
      "+test=dtx",
      "+test=pairs",
      "+test=fullscale",
      "+test=reset",
      "+test=pairreset",
      "+test=framing",
      "+test=workload",
      "+test=slots",
      "+test=margins",
      "+test=powerup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pucch_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
