{
  "top": "acl_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "acl_top_tb",
    "files": ["tb/acl_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=edges", "+test=same_entry", "+test=reset_clk", "+test=reset_axi",
                 "+test=table_reads", "+test=vector_readback", "+test=deep", "+test=ports", "+test=random +seed=1",
                 "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/acl.py",
  "macros": ["field_engine", "fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/acl_top/config.mk", "sdc": ["constraints/acl_top/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": ["T. V. Lakshman and D. Stiliadis, High-Speed Policy-based Packet Forwarding Using Efficient Multi-dimensional Range Matching, section 4"]}
}
