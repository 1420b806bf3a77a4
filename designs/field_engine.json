{
  "top": "field_engine",
  "files": ["rtl/field_engine.sv", "rtl/rule_word.sv", "rtl/node_search.sv", "rtl/gated_register.sv",
            "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/sram_256x128.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acl_top_tb",
    "files": ["rtl/acl_top.sv", "rtl/action_path.sv", "rtl/axi_slave.sv", "rtl/priority_encoder.sv",
              "rtl/protocol_path.sv", "rtl/reset_delay.sv", "rtl/through_bus.sv", "rtl/update_controller.sv",
              "rtl/sram_256x64.sv", "tb/acl_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_src_addr",
    "plusargs": ["+test=workload", "+test=edges", "+test=same_entry", "+test=reset_clk", "+test=reset_axi",
                 "+test=table_reads", "+test=vector_readback", "+test=deep", "+test=ports", "+test=random +seed=1",
                 "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/acl.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/field_engine/config.mk", "sdc": ["constraints/field_engine/field_engine.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["T. V. Lakshman and D. Stiliadis, High-Speed Policy-based Packet Forwarding Using Efficient Multi-dimensional Range Matching, section 4"]}
}
