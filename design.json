{
  "top": "tl1",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/tl1.sv",
    "rtl/tl1_alloc.sv",
    "rtl/tl1_back.sv",
    "rtl/tl1_bank_ctrl.sv",
    "rtl/tl1_bank_ram.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_crossbar.sv",
    "rtl/tl1_fill.sv",
    "rtl/tl1_front.sv",
    "rtl/tl1_line_encode.sv",
    "rtl/tl1_mbist.sv",
    "rtl/tl1_miss_port.sv",
    "rtl/tl1_out_queue.sv",
    "rtl/tl1_pass_plan.sv",
    "rtl/tl1_reg_bridge.sv",
    "rtl/tl1_reg_file.sv",
    "rtl/tl1_req_skid.sv",
    "rtl/tl1_reset_sync.sv",
    "rtl/tl1_retire.sv",
    "rtl/tl1_rob.sv",
    "rtl/tl1_rob_ram.sv",
    "rtl/tl1_rob_tags.sv",
    "rtl/tl1_sync.sv",
    "rtl/tl1_tag_array.sv",
    "rtl/tl1_tag_line.sv",
    "rtl/tl1_tap.sv",
    "rtl/tl1_victim.sv",
    "rtl/tl1_victim_search.sv",
    "rtl/tl1_wait_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl1_tb",
    "files": [
      "tb/tl1_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hits",
      "+test=fills",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=core_reset",
      "+test=regport",
      "+test=tap",
      "+test=mbist",
      "+test=mbist +mem_fault=u_bank3:255:127:1 +mask_fault=u_rob0:0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tl1_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tl1_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
