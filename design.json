{
  "top": "frs",
  "files": [
    "rtl/frs_sync.sv",
    "rtl/frs_clock_gate.sv",
    "rtl/frs_sram.sv",
    "rtl/frs_flow_bank.sv",
    "rtl/frs_dedup_bank.sv",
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
    "files": ["tb/frs_model.sv", "tb/frs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/frs_model.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fast Reconfigurable Hash Functions for Network Flow Hashing in FPGAs"]}
}
