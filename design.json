{
  "top": "mdc",
  "files": [
    "rtl/mdc_sync.sv",
    "rtl/mdc_reset_sync.sv",
    "rtl/mdc_clock_gate.sv",
    "rtl/mdc_compact.sv",
    "rtl/mdc_expand.sv",
    "rtl/mdc_pack.sv",
    "rtl/mdc_bank.sv",
    "rtl/mdc_alloc.sv",
    "rtl/mdc_unpack.sv",
    "rtl/mdc_regs.sv",
    "rtl/mdc_ring.sv",
    "rtl/mdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mdc_tb",
    "files": ["tb/mdc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdc_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mdc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
