{
  "top": "mdc",
  "files": [
    "rtl/mdc_sync.sv",
    "rtl/mdc_reset_sync.sv",
    "rtl/mdc_clock_gate.sv",
    "rtl/mdc_compact_select.sv",
    "rtl/mdc_compact.sv",
    "rtl/mdc_expand.sv",
    "rtl/mdc_pack.sv",
    "rtl/mdc_bank.sv",
    "rtl/mdc_alloc_rows.sv",
    "rtl/mdc_alloc.sv",
    "rtl/mdc_unpack.sv",
    "rtl/mdc_regs.sv",
    "rtl/mdc_ring.sv",
    "rtl/mdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdc_tb",
    "files": [
      "tb/mdc_tb_pkg.sv",
      "tb/mdc_tb_model.sv",
      "tb/mdc_tb_ring.sv",
      "tb/mdc_tb_traffic.sv",
      "tb/mdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_ns=4.03 +ring_phase_ns=0.611",
      "+test=workload",
      "+test=full,climb_odd +seed=3",
      "+test=disable +seed=4",
      "+test=clear +seed=5",
      "+test=errors,forged,frees +seed=6",
      "+test=regs +seed=7 +ring_ns=3.97",
      "+test=core_reset,reset_bypass +seed=8",
      "+test=ring_reset,ring_bypass +seed=9",
      "+test=both_resets +seed=10",
      "+test=alignment,upper_rows,climb_even +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mdc_func.sdc"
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
