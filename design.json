{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_pkg.sv",
    "rtl/rdoq_sync.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_sram_128x64.sv",
    "rtl/rdoq_sram_64x256.sv",
    "rtl/rdoq_sram_256x64.sv",
    "rtl/rdoq_reset_tree.sv",
    "rtl/rdoq_regs.sv",
    "rtl/rdoq_tables.sv",
    "rtl/rdoq_snapshot.sv",
    "rtl/rdoq_coef_in.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_network.sv",
    "rtl/rdoq_engine.sv",
    "rtl/rdoq_settle.sv",
    "rtl/rdoq_out.sv",
    "rtl/rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdoq_tb",
    "files": ["tb/rdoq_ref_pkg.sv", "tb/rdoq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=snapshot",
      "+test=extremes",
      "+test=commit",
      "+test=operands",
      "+test=cases +case=tests/cases/mixed.txt",
      "+test=cases +case=tests/cases/extremes.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdoq_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rdoq_func.sdc"]},
  "goal": {"figure": "tu32_latency_margin_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
