{
  "top": "frs",
  "files": [
    "rtl/frs_sync.sv",
    "rtl/frs_clock_gate.sv",
    "rtl/frs_sram.sv",
    "rtl/frs_bank_age.sv",
    "rtl/frs_bank_decision.sv",
    "rtl/frs_bank_port.sv",
    "rtl/frs_bank_queue.sv",
    "rtl/frs_bank_register.sv",
    "rtl/frs_bank_scan.sv",
    "rtl/frs_flow_bank.sv",
    "rtl/frs_dedup_bank.sv",
    "rtl/frs_ingress.sv",
    "rtl/frs_hash.sv",
    "rtl/frs_dispatch.sv",
    "rtl/frs_merge.sv",
    "rtl/frs_regs.sv",
    "rtl/frs_control.sv",
    "rtl/frs_ring_node.sv",
    "rtl/frs_passthrough.sv",
    "rtl/frs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "frs_tb",
    "files": ["tb/frs_model.sv", "tb/frs_stimulus.sv", "tb/frs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=virus",
      "+test=same_flow",
      "+test=backpressure",
      "+test=ageing",
      "+test=dedup",
      "+test=flush",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=tcp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/frs_model.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fast Reconfigurable Hash Functions for Network Flow Hashing in FPGAs"]}
}
