{
  "top": "wfq",
  "files": [
    "rtl/wfq_sync.sv",
    "rtl/wfq_reset_sync.sv",
    "rtl/wfq_clock_gate.sv",
    "rtl/wfq_sram_256x64.sv",
    "rtl/wfq_sram_128x64.sv",
    "rtl/wfq_sram_32x46.sv",
    "rtl/wfq_skid_fifo.sv",
    "rtl/wfq_rr_arbiter.sv",
    "rtl/wfq_ingress.sv",
    "rtl/wfq_tag.sv",
    "rtl/wfq_heap_earlier.sv",
    "rtl/wfq_heap_chain.sv",
    "rtl/wfq_heap_step.sv",
    "rtl/wfq_heap_stage.sv",
    "rtl/wfq_heap_flop_level.sv",
    "rtl/wfq_heap_ram_level.sv",
    "rtl/wfq_heap.sv",
    "rtl/wfq_egress.sv",
    "rtl/wfq_counters.sv",
    "rtl/wfq_cdc.sv",
    "rtl/wfq_csr.sv",
    "rtl/wfq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfq_tb",
    "files": [
      "tb/wfq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=heap",
      "+test=dense +seed=3",
      "+test=flood",
      "+test=weight",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_reset",
      "+test=ahb",
      "+test=vtime"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tag_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_mmsg_s",
    "claimed": 425.17
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
