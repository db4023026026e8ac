{
  "top": "mdc",
  "files": [
    "build/mdc_eco2/src/rtl/mdc_sync.sv",
    "build/mdc_eco2/src/rtl/mdc_reset_sync.sv",
    "build/mdc_eco2/src/rtl/mdc_clock_gate.sv",
    "build/mdc_eco2/src/rtl/mdc_compact_select.sv",
    "build/mdc_eco2/src/rtl/mdc_compact.sv",
    "build/mdc_eco2/src/rtl/mdc_expand.sv",
    "build/mdc_eco2/src/rtl/mdc_pack.sv",
    "build/mdc_eco2/src/rtl/mdc_bank.sv",
    "build/mdc_eco2/src/rtl/mdc_alloc_rows.sv",
    "build/mdc_eco2/src/rtl/mdc_alloc.sv",
    "build/mdc_eco2/src/rtl/mdc_unpack.sv",
    "build/mdc_eco2/src/rtl/mdc_regs.sv",
    "build/mdc_eco2/src/rtl/mdc_ring.sv",
    "build/mdc_eco2/src/rtl/mdc.sv"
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
      "build/mdc_eco2/src/tb/mdc_tb_pkg.sv",
      "build/mdc_eco2/src/tb/mdc_tb_model.sv",
      "build/mdc_eco2/src/tb/mdc_tb_ring.sv",
      "build/mdc_eco2/src/tb/mdc_tb_traffic.sv",
      "build/mdc_eco2/src/tb/mdc_tb.sv"
    ],
    "inc": [
      "build/mdc_eco2/src/tb"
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
      "+test=errors,forged,frees,guard,guard_pairs,guard_resets +seed=6",
      "+test=regs,peak +seed=7 +ring_ns=3.97",
      "+test=core_reset,reset_bypass +seed=8",
      "+test=ring_reset,ring_bypass +seed=9",
      "+test=both_resets,peak_resets +seed=10",
      "+test=alignment,upper_rows,climb_even +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mdc_eco2/src/model/mdc_model.py",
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
