{
  "top": "vru_tile",
  "files": [
    "rtl/vru_clock_gate.sv",
    "rtl/vru_fp_add*.sv",
    "rtl/vru_lane.sv",
    "rtl/vru_node.sv",
    "rtl/vru_tile.sv"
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
    "top": "vru_tb",
    "files": [
      "rtl/vru_reset_pipe.sv",
      "rtl/vru_regs.sv",
      "rtl/vru_result_fifo.sv",
      "rtl/vru_sequencer.sv",
      "rtl/vru_spine.sv",
      "rtl/vru_top.sv",
      "tb/vru_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=tails"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vru_tile/config.mk",
    "sdc": [
      "constraints/vru_tile_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
