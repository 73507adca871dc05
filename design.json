{
  "top": "lakebed_det",
  "files": [
    "rtl/det_clock_gate.sv",
    "rtl/det_sync.sv",
    "rtl/det_sram_256x32.sv",
    "rtl/det_sram_256x64.sv",
    "rtl/det_input.sv",
    "rtl/det_bmu.sv",
    "rtl/det_acs.sv",
    "rtl/det_coef.sv",
    "rtl/det_traceback.sv",
    "rtl/det_seed.sv",
    "rtl/det_regs.sv",
    "rtl/det_reg_port.sv",
    "rtl/det_passthru.sv",
    "rtl/lakebed_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lakebed_det_tb",
    "files": [
      "tb/lakebed_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=gaps",
      "+test=idle",
      "+test=sector_ends",
      "+test=lead",
      "+test=registers",
      "+test=reset_channel",
      "+test=reset_port",
      "+test=reset_both",
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lakebed_det_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
