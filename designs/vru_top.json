{
  "top": "vru_top",
  "files": [
    "rtl/vru_clock_gate.sv",
    "rtl/vru_fp_add*.sv",
    "rtl/vru_lane.sv",
    "rtl/vru_node.sv",
    "rtl/vru_tile.sv",
    "rtl/vru_reset_pipe.sv",
    "rtl/vru_regs.sv",
    "rtl/vru_result_fifo.sv",
    "rtl/vru_sequencer.sv",
    "rtl/vru_spine.sv",
    "rtl/vru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vru_tb",
    "files": ["tb/vru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lengths",
      "+test=directed",
      "+test=reset_mid",
      "+test=reset_pulse",
      "+test=reset_edge",
      "+test=axi",
      "+test=stress",
      "+test=tails"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vru_model.py",
  "macros": ["vru_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/vru_top/config.mk", "sdc": ["constraints/vru_top_flow.sdc"]},
  "goal": {"figure": "bench_issue_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
