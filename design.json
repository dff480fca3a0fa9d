{
  "top": "illimani_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_magnitude.sv",
    "rtl/dpd_bank.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_update.sv",
    "rtl/dpd_export.sv",
    "rtl/illimani_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "illimani_dpd_tb",
    "files": [
      "tb/dpd_ref_pkg.sv",
      "tb/illimani_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=passes +seed=2",
      "+test=saturate,full_scale +seed=3",
      "+test=visibility +seed=4",
      "+test=export_stall +seed=5",
      "+test=commands +seed=6",
      "+test=ahb,irq_masked +seed=7",
      "+test=resets +domain=core +seed=8",
      "+test=resets,fabric_command,held_command +domain=fabric +seed=9",
      "+test=resets +domain=both +seed=10",
      "+test=resets +domain=sweep_core +seed=11",
      "+test=resets +domain=sweep_fabric +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
