{
  "top": "kiviuq_rob",
  "files": [
    "rtl/rob_clock_gate.v",
    "rtl/rob_sync.v",
    "rtl/rob_reset_sync.v",
    "rtl/rob_sram_data.v",
    "rtl/rob_sram_header.v",
    "rtl/rob_order.v",
    "rtl/rob_bank_map.v",
    "rtl/rob_return.v",
    "rtl/rob_bank.v",
    "rtl/rob_release.v",
    "rtl/rob_alloc.v",
    "rtl/rob_regs.v",
    "rtl/rob_mbist.v",
    "rtl/rob_tap.v",
    "rtl/kiviuq_rob.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kiviuq_rob_tb",
    "files": [
      "tb/kiviuq_rob_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=order +seed=3",
      "+test=backpressure +seed=5",
      "+test=full",
      "+test=reset_rst",
      "+test=reset_cfg",
      "+test=reset_trst",
      "+test=regs",
      "+test=tap",
      "+test=tap +hdr_stuck_bit=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
